#!/bin/bash
# The resets run on a copy of the 128-counter derivative's patched sources in which the APB
# reset synchroniser on clk (u_apb_reset_clk_sync) takes its pin inverted in scan mode. In
# capture (scan_mode = 1, scan_en = 0) with both reset pins high it holds the clk side of the
# APB crossing in reset, so the read of STATUS called at the release never gets PREADY. The
# run must fail, and its first error must be that check.
#   tests/cases/apb_scan_bypass_inverted.sh [SOURCE] [WORK]
set -u
cd "$(dirname "$0")/../.."
root=$PWD
source=$(realpath "${1:-build/t128/src}")
work=${2:-build/apb-scan-bypass-test}
threads=${THREADS:-4}
check="scan_mode 1, scan_en 0: the read of STATUS called at the release of both resets has no PREADY within 32 pclk cycles"

if [ ! -f "$source/applied.txt" ] || ! grep -q '^tracker_counters_128.patch ' "$source/applied.txt"; then
  echo "FAIL $source is not a copy with the 128-counter patch applied"
  exit 1
fi
mkdir -p "$work"
work=$(realpath "$work")
if [ "$work" = "$source" ] || [ "$work" = / ]; then
  echo "FAIL scratch folder $work is the source folder"
  exit 1
fi
rm -rf "${work:?}"/*
cp -r "$source/rtl" "$source/tb" "$work/"

# The mutant: a second synchroniser module whose scan-mode arm takes the pin inverted, used
# by u_apb_reset_clk_sync alone. The other three synchronisers keep the module as it is.
sync="$work/rtl/pme_reset_sync.sv"
top="$work/rtl/pme_top.sv"
sed -n '/^module pme_reset_sync ($/,/^endmodule$/p' "$sync" |
  sed -e 's/^module pme_reset_sync ($/module pme_reset_sync_mutant (/' \
      -e 's/^  assign held_n = scan_mode ? rst_async_n : !second;$/  assign held_n = scan_mode ? !rst_async_n : !second;/' \
  > "$work/mutant.sv"
if [ "$(grep -c '^module pme_reset_sync_mutant ($' "$work/mutant.sv")" -ne 1 ] ||
   [ "$(grep -c '^  assign held_n = scan_mode ? !rst_async_n : !second;$' "$work/mutant.sv")" -ne 1 ] ||
   [ "$(grep -c 'held_n = ' "$work/mutant.sv")" -ne 1 ]; then
  echo "FAIL the inverted scan-mode arm was not made from $sync"
  exit 1
fi
cat "$work/mutant.sv" >> "$sync"
sed -i 's/^  pme_reset_sync u_apb_reset_clk_sync ($/  pme_reset_sync_mutant u_apb_reset_clk_sync (/' "$top"
if [ "$(grep -c '^  pme_reset_sync_mutant u_apb_reset_clk_sync ($' "$top")" -ne 1 ] ||
   [ "$(grep -c '^  pme_reset_sync u_' "$top")" -ne 3 ]; then
  echo "FAIL u_apb_reset_clk_sync was not moved to the mutant in $top"
  exit 1
fi

# the derivative top's design and bench files, taken from the copy
files=$(python3 - "$root/designs/pme_top_t128.json" "$work" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
names = design["bench"]["files"][:2] + design["files"] + design["bench"]["files"][2:]
prefix = "build/t128/src/"
for name in names:
    if not name.startswith(prefix):
        sys.exit("a file outside the patched copy: " + name)
    print(sys.argv[2] + "/" + name[len(prefix):])
EOF
) || { echo "FAIL cannot read the derivative top's file list"; exit 1; }
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pme_tb --Mdir "$work/obj" \
     --build-jobs "$threads" -I"$work/tb" $cells $files > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL the bench copy does not build"
  exit 1
fi

log="$work/resets.log"
timeout 600 "$work/obj/Vpme_tb" +test=resets +period_ns=1.111 < /dev/null > "$log" 2>&1
last=$(grep -v '^- ' "$log" | tail -n 1)
first_error=$(grep -m 1 'BENCH ERROR' "$log")
errors=$(grep -c 'BENCH ERROR' "$log")
echo "resets run with the APB reset synchroniser on clk inverted in scan mode: last line '$last', $errors errors"
echo "first error: $first_error"
if [ "$last" = "BENCH FAIL" ] && [[ "$first_error" == *"$check" ]]; then
  echo "PASS the run fails, first on the check that the APB read completes in capture"
  exit 0
fi
echo "FAIL the run did not fail first on the check that the APB read completes in capture (log $log)"
exit 1
