#!/bin/sh
# Runs each of the project's own checks on its bad input and expects it to fail with the
# line that names the fault. The bad inputs are made from the current views by the
# scripts in tests/cases.
set -u
cd "$(dirname "$0")/.."

pod_netlist=${POD_NETLIST:-build/pme_pod/12_route.v}
top_netlist=${TOP_NETLIST:-build/pme_top/13_eco.v}
pod_spef=${POD_SPEF:-build/pme_pod/12_route.spef}
top_spef=${TOP_SPEF:-build/pme_top/13_eco.spef}
top_def=${TOP_DEF:-build/pme_top/13_eco.def}
pod_lef=${POD_LEF:-build/pme_pod/views/pme_pod.lef}
timer="${PNR:-openroad} -no_init -no_splash -exit -threads 1"
# a register at the partition's pins, fed from the top
boundary_register=${BOUNDARY_REGISTER:-rst_n_pin\$_DFF_P_}
out=${SELFTEST_OUT:-build/checks/selftest}
# RTL of the four-state check: the repository's, or the folder that XCHECK_SOURCE names
xcheck_rtl=${XCHECK_SOURCE:+$XCHECK_SOURCE/}rtl
mkdir -p "$out"
passed=0
failed=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero and print PATTERN
expect() {
  name=$1
  pattern=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: detected ($(grep -m1 -- "$pattern" "$out/$name.log"))"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $status, no '$pattern' ($out/$name.log)"
  fi
}

views="TECH_DIR=build/tech POD_NETLIST=$pod_netlist TOP_NETLIST=$top_netlist POD_SPEF=$pod_spef TOP_SPEF=$top_spef CLOCK_TREE_BUILT=${CLOCK_TREE_BUILT:-1}"

# four-state check: the APB error flag without its reset
expect xcheck "XCHECK apb_pslverr is unknown" \
  env XCHECK_OUT="$out/xcheck" tools/xcheck.sh "$xcheck_rtl/pme_apb_slave.sv" tests/cases/xcheck_pslverr_without_reset.sed

# clock: one partition register clocked through 40 buffers
python3 tests/cases/insert_buffers.py "$pod_netlist" "$out/pod_late_clock.v" "$boundary_register" CLK 40 \
  > "$out/pod_late_clock.txt" 2>&1
expect clock_late_sink "FAIL clock_skew_u_pod0_ps" \
  env $views POD_NETLIST="$out/pod_late_clock.v" $timer scripts/measure_clock.tcl
expect clock_missing_spef "cannot read" \
  env $views POD_SPEF="$out/missing.spef" $timer scripts/measure_clock.tcl

# floorplan: the east partition column 3 um further out
python3 tests/cases/widen_channel.py "$top_def" "$out/top_wide_channel.def" > "$out/top_wide_channel.txt" 2>&1
expect floorplan_wide_channel "FAIL channel_u_pod0_u_pod1_um" \
  env TECH_DIR=build/tech LEVEL=pme_top TOP_DEF="$out/top_wide_channel.def" POD_LEF="$pod_lef" \
  openroad -no_init -no_splash -exit -threads 1 scripts/measure_floorplan.tcl

# SLVT: every RVT cell of the partition swapped for SLVT, and an unreadable netlist
sed -f tests/cases/all_slvt.sed "$pod_netlist" > "$out/pod_all_slvt.v"
expect slvt_share "FAIL slvt_share_design_pct" python3 scripts/slvt_share.py "$out/pod_all_slvt.v" "$top_netlist"
expect slvt_missing_netlist "FAIL cannot measure" python3 scripts/slvt_share.py "$out/missing.v" "$top_netlist"

# flat timing: a path into every partition slowed by 60 buffers
python3 tests/cases/insert_buffers.py "$pod_netlist" "$out/pod_slow_input.v" "$boundary_register" D 60 \
  > "$out/pod_slow_input.txt" 2>&1
expect flat_timing_slow_input "FAIL flat_setup_slack_func_SS_ps" \
  env $views POD_NETLIST="$out/pod_slow_input.v" MODE=func CORNER=SS $timer scripts/flat_timing.tcl

# scan: one chain link of the partition cut
python3 tests/cases/cut_scan_link.py "$pod_netlist" "$out/pod_cut_chain.v" > "$out/pod_cut_chain.txt" 2>&1
expect scan_cut_link "SCAN FAIL" \
  env SCAN_OUT_DIR="$out/scan" SCAN_LONGEST=${SCAN_LONGEST:-1600} scripts/scan_shift.sh pod "$out/pod_cut_chain.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
