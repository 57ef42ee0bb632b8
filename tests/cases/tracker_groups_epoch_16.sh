#!/bin/bash
# The tracker groups run on a copy of the 128-counter derivative's patched sources whose two
# timer epochs last 16 cycles instead of 18. The first epoch's 16 nominations then still
# wait to enter the queue when the second ends, so the second nominates nothing. The run
# must fail, and its first error must be the check that the second epoch nominated.
#   tests/cases/tracker_groups_epoch_16.sh [SOURCE] [WORK]
set -u
cd "$(dirname "$0")/../.."
root=$PWD
source=$(realpath "${1:-build/t128/src}")
work=${2:-build/tracker-groups-test}
threads=${THREADS:-4}
check="tracker groups: 0 nominations skipped after the epoch of 16 cycles that followed the one with every group, expected 1"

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

# the bad length: both timer epochs of the run last 16 cycles
tests="$work/tb/pme_tb_tests.svh"
sed -i 's/^  localparam int GROUPS_EPOCH_CYCLES = 18;$/  localparam int GROUPS_EPOCH_CYCLES = 16;/' "$tests"
if [ "$(grep -c '^  localparam int GROUPS_EPOCH_CYCLES = 16;$' "$tests")" -ne 1 ] ||
   grep -q 'GROUPS_EPOCH_CYCLES = 18' "$tests"; then
  echo "FAIL the epoch length was not changed exactly once in $tests"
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

log="$work/tracker_groups.log"
timeout 600 "$work/obj/Vpme_tb" +test=tracker_groups +period_ns=1.111 < /dev/null > "$log" 2>&1
last=$(grep -v '^- ' "$log" | tail -n 1)
first_error=$(grep -m 1 'BENCH ERROR' "$log")
errors=$(grep -c 'BENCH ERROR' "$log")
echo "tracker groups run with epochs of 16 cycles: last line '$last', $errors errors"
echo "first error: $first_error"
if [ "$last" = "BENCH FAIL" ] && [[ "$first_error" == *"$check" ]]; then
  echo "PASS the run fails, first on the check that the second epoch nominated"
  exit 0
fi
echo "FAIL the run did not fail first on the check that the second epoch nominated (log $log)"
exit 1
