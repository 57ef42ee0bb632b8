#!/bin/bash
# Runs the hand-off on copies of a build folder made of links: whole, with one view
# removed, without the top's final stage, and with the top's final DEF taken from the layout
# before that stage. The first must pass and the others must fail with the line that names
# the fault.
#   tests/cases/handoff_bad_build.sh [BUILD] [WORK]
# HANDOFF_TOP and HANDOFF_TOP_STAGE name the top's folder and final stage as for
# scripts/handoff.sh. By default the top is release 1.2's ECO top, whose earlier layout is the
# frozen top's; a top with a named stage, as in the derivative's build folder, is taken
# against its own routed layout.
set -u
cd "$(dirname "$0")/../.."
build=$(realpath "${1:-build}")
work=${2:-build/handoff-test}
top_folder=${HANDOFF_TOP:-pme_top_eco}
if [ "$top_folder" = pme_top_eco ]; then
  stage=${HANDOFF_TOP_STAGE:-14_counters}
  earlier=$build/pme_top/13_eco.def
else
  stage=${HANDOFF_TOP_STAGE:?HANDOFF_TOP_STAGE must name the final stage of $top_folder}
  earlier=$build/$top_folder/12_route.def
fi
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
passed=0
failed=0

# mirror NAME: a folder of links to the build's level folders
mirror () {
  mkdir -p "$work/$1"
  cp -as "$build/pme_pod" "$build/$top_folder" "$work/$1/"
}

# expect NAME STATUS PATTERN: the hand-off of copy NAME must exit with STATUS (0 or 1)
# and print PATTERN
expect () {
  local name=$1 status=$2 pattern=$3
  BUILD_DIR="$work/$name" HANDOFF_TOP=$top_folder scripts/handoff.sh "$work/$name/handoff" > "$work/$name.log" 2>&1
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

# the top's SPEF removed
mirror no_spef
rm "$work/no_spef/$top_folder/views/pme_top_all_corners.spef"
expect no_spef 1 "missing .*/$top_folder/views/pme_top_all_corners.spef"

# a build that stopped before the top's final stage, its GDS streamed from the layout before
mirror no_final_stage
rm -f "$work/no_final_stage/$top_folder/$stage".*
ln -sf "$earlier" "$work/no_final_stage/$top_folder/final/pme_top.def"
expect no_final_stage 1 "missing .*/$top_folder/$stage.odb"

# the top's GDS and SPEF streamed from the layout before its final stage
mirror before_final
if [ ! -s "$earlier" ]; then
  failed=$((failed + 1))
  echo "FAIL before_final: $earlier, the layout before $stage, is missing"
elif cmp -s "$earlier" "$build/$top_folder/$stage.def"; then
  failed=$((failed + 1))
  echo "FAIL before_final: $earlier is the $stage layout itself"
else
  ln -sf "$earlier" "$work/before_final/$top_folder/final/pme_top.def"
  expect before_final 1 "final/pme_top.def is not the $stage layout"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
