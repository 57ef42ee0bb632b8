#!/bin/bash
# The bench's epoch pulse check on a copy of the speed grade's patched sources whose stop
# write is called two pulse epochs after the start write has ended, so that it takes effect
# after the timer's second pulse. The workload run at 1.000 ns must fail, and its first
# error must be that check.
#   tests/cases/epoch_pulse_late_stop.sh [SOURCE] [WORK]
set -u
cd "$(dirname "$0")/../.."
root=$PWD
source=$(realpath "${1:-build/1ghz/src}")
work=${2:-build/epoch-pulse-test}
threads=${THREADS:-4}
check="epoch pulse: the timer was not stopped before a second pulse could come"

if [ ! -f "$source/applied.txt" ] || ! grep -q '^speed_grade_epoch_pulse.patch ' "$source/applied.txt"; then
  echo "FAIL $source is not a copy with the speed grade's bench patch applied"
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

# the bad timing: the stop write waits 2 * TRACKER_PULSE_CYCLES in place of STOP_WRITE_WAIT
tests="$work/tb/pme_tb_tests.svh"
sed -i 's/^    wait_cycles(STOP_WRITE_WAIT);$/    wait_cycles(2 * TRACKER_PULSE_CYCLES);/' "$tests"
if [ "$(grep -c '^    wait_cycles(2 \* TRACKER_PULSE_CYCLES);$' "$tests")" -ne 1 ] ||
   grep -q 'wait_cycles(STOP_WRITE_WAIT)' "$tests"; then
  echo "FAIL the stop write's wait was not changed exactly once in $tests"
  exit 1
fi

# the speed grade top's design and bench files, taken from the copy
files=$(python3 - "$root/designs/pme_top_1ghz.json" "$source" "$work" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
names = design["bench"]["files"][:2] + design["files"] + design["bench"]["files"][2:]
prefix = "build/1ghz/src/"
for name in names:
    if not name.startswith(prefix):
        sys.exit("a file outside the patched copy: " + name)
    print(sys.argv[3] + "/" + name[len(prefix):])
EOF
) || { echo "FAIL cannot read the speed grade top's file list"; exit 1; }
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pme_tb --Mdir "$work/obj" \
     --build-jobs "$threads" -I"$work/tb" $cells $files > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL the bench copy does not build"
  exit 1
fi

log="$work/workload.log"
timeout 600 "$work/obj/Vpme_tb" +test=workload +period_ns=1.0 < /dev/null > "$log" 2>&1
last=$(grep -v '^- ' "$log" | tail -n 1)
first_error=$(grep -m 1 'BENCH ERROR' "$log")
errors=$(grep -c 'BENCH ERROR' "$log")
echo "workload run with the late stop write: last line '$last', $errors errors"
echo "first error: $first_error"
if [ "$last" = "BENCH FAIL" ] && [[ "$first_error" == *"$check" ]]; then
  echo "PASS the run fails, first on the epoch pulse check"
  exit 0
fi
echo "FAIL the run did not fail first on the epoch pulse check (log $log)"
exit 1
