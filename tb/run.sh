#!/bin/sh
# Builds the top-level testbench in Verilator and runs each of its runs
set -u
cd "$(dirname "$0")/.."

out=build/bench
mkdir -p "$out"
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# design sources: the design description's list, else the package first and every module
if [ -n "${RTL_FILES:-}" ]; then
  rtl="$RTL_FILES"
elif [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl="rtl/pme_pkg.sv $(ls rtl/*.sv | grep -v pme_pkg.sv | tr '\n' ' ')"
fi
bench="tb/pme_tb_pkg.sv tb/pme_tb_model_pkg.sv tb/pme_tb.sv"
models="tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv"

# one run a line; the last one repeats the first resets from a random start state
runs="+test=workload
+test=midswap
+test=backpressure
+test=resets
+test=apb
+test=window
+test=tracker
+test=resets +start_only +verilator+rand+reset+2 +verilator+seed+7"
[ $# -gt 0 ] && runs=$(printf '%s\n' "$@")

if [ -z "${SKIP_BUILD:-}" ]; then
  echo "building in $out"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pme_tb \
       --Mdir "$out/obj" --build-jobs 1 -Itb $models $cells $rtl $bench > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

passed=0
failed=0
total=0
echo "$runs" > "$out/runs.txt"
while read -r run; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/+/_/g')
  start=$(date +%s.%N)
  timeout 600 "$out/obj/Vpme_tb" $run +period_ns=1.111 < /dev/null > "$out/$name.log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # the simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$out/$name.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/$name.log"; then
    passed=$((passed + 1))
    printf 'PASS  %-60s %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-60s %6.1f s  %s\n' "$run" "$seconds" "$out/$name.log"
  fi
  grep '^FIGURE' "$out/$name.log" | sed 's/^/      /'
done < "$out/runs.txt"
printf 'total %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
