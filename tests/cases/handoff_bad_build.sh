#!/bin/bash
# Runs the hand-off on copies of a build folder made of links: whole, with one view
# removed, and with the ECO top's final DEF taken from the frozen top, from before the
# counter ECO. The first must pass and the other two must fail with the line that names
# the fault.
#   tests/cases/handoff_bad_build.sh [BUILD] [WORK]
set -u
cd "$(dirname "$0")/../.."
build=$(realpath "${1:-build}")
work=${2:-build/handoff-test}
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
passed=0
failed=0

# mirror NAME: a folder of links to the build's level folders
mirror () {
  mkdir -p "$work/$1"
  cp -as "$build/pme_pod" "$build/pme_top" "$build/pme_top_eco" "$work/$1/"
}

# expect NAME STATUS PATTERN: the hand-off of copy NAME must exit with STATUS (0 or 1)
# and print PATTERN
expect () {
  local name=$1 status=$2 pattern=$3
  BUILD_DIR="$work/$name" scripts/handoff.sh "$work/$name/handoff" > "$work/$name.log" 2>&1
  local got=$?
  local seen=$([ "$got" -eq 0 ] && echo 0 || echo 1)
  if [ "$seen" -eq "$status" ] && grep -q -- "$pattern" "$work/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -m1 -- "$pattern" "$work/$name.log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $got, expected $status with '$pattern' ($work/$name.log)"
  fi
  rm -rf "$work/$name/handoff" "$work/$name/handoff.new"
}

# whole build
mirror whole
expect whole 0 "handoff: complete"

# the ECO top's SPEF removed
mirror no_spef
rm "$work/no_spef/pme_top_eco/views/pme_top_all_corners.spef"
expect no_spef 1 "missing .*/pme_top_eco/views/pme_top_all_corners.spef"

# the ECO top's GDS and SPEF streamed from the frozen top's final layout
mirror before_eco
stale=$build/pme_top/13_eco.def
if [ ! -s "$stale" ]; then
  failed=$((failed + 1))
  echo "FAIL before_eco: $build/pme_top has no final layout to test against"
elif cmp -s "$stale" "$build/pme_top_eco/14_counters.def"; then
  failed=$((failed + 1))
  echo "FAIL before_eco: the frozen top's final DEF is the 14_counters layout itself"
else
  ln -sf "$stale" "$work/before_eco/pme_top_eco/final/pme_top.def"
  expect before_eco 1 "final/pme_top.def is not the 14_counters layout"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
