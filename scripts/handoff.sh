#!/bin/bash
# Collects the hand-off views of both levels from each level's final layout: GDS, LEF,
# Liberty for each corner, one SPEF for every corner, netlist, the stand-alone SDC of each
# mode, and the top's pin list.
# Fails on any view that is missing, empty or older than the layout it must come from.
#   scripts/handoff.sh [OUT]         BUILD_DIR names the build folder (default build)
# The top comes from the ECO's folder (pme_top_eco, module pme_top); HANDOFF_TOP=pme_top
# takes the frozen top of release 1.1 instead. HANDOFF_TOP_STAGE names the top's final stage
# where it must not be guessed. The 1.0 GHz speed grade's set comes from its own build folder:
#   BUILD_DIR=build/1ghz HANDOFF_TOP=pme_top HANDOFF_TOP_STAGE=13_eco scripts/handoff.sh build/handoff-1ghz
set -u
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build}
out=${1:-$build/handoff}
corners="SS TT FF"
modes="func shift"
[ -n "$out" ] && [ "$out" != / ] || { echo "handoff: no output folder"; exit 1; }
rm -rf "$out.new"
mkdir -p "$out.new"
missing=0
top_folder=${HANDOFF_TOP:-pme_top_eco}

# take SOURCE TARGET [REFERENCE]: copy SOURCE, which must exist, hold data and be no older
# than REFERENCE
take () {
  local source=$1 target=$2 reference=${3:-}
  if [ ! -s "$source" ]; then
    echo "handoff: missing $source"
    missing=1
  elif [ -n "$reference" ] && [ "$source" -ot "$reference" ]; then
    echo "handoff: $source is older than $reference"
    missing=1
  else
    cp "$source" "$out.new/$target"
    printf '%s  %s  %s\n' "$(sha256sum < "$source" | cut -d' ' -f1)" "$target" "$source" >> "$out.new/manifest.txt"
  fi
}

for level in pme_pod pme_top; do
  folder=$level
  [ "$level" = pme_top ] && folder=$top_folder
  dir=$build/$folder

  # Final stage: the partition's route, the top's stage where one is named, the ECO top's
  # counter stage, and the frozen top's own ECO stage where it has run
  stage=12_route
  if [ "$level" = pme_top ] && [ -n "${HANDOFF_TOP_STAGE:-}" ]; then
    stage=$HANDOFF_TOP_STAGE
  elif [ "$folder" = pme_top_eco ]; then
    stage=14_counters
  elif [ "$level" = pme_top ] && [ -e "$dir/13_eco.odb" ]; then
    stage=13_eco
  fi
  layout=$dir/$stage.odb
  echo "handoff: $level from $folder/$stage"
  if [ ! -s "$layout" ]; then
    echo "handoff: missing $layout"
    missing=1
    continue
  fi

  # The GDS and the SPEF come from final/, which must hold that stage's DEF
  final_def=$dir/final/$level.def
  if [ ! -s "$final_def" ]; then
    echo "handoff: missing $final_def"
    missing=1
  elif ! cmp -s "$final_def" "$dir/$stage.def"; then
    echo "handoff: $final_def is not the $stage layout"
    missing=1
  fi

  take "$dir/final/$level.gds" "$level.gds" "$final_def"
  take "$dir/$stage.v" "$level.v" "$layout"
  take "$dir/views/$level.lef" "$level.lef" "$layout"
  # The kit has one set of extraction rules, so one SPEF serves every corner, and the
  # Liberty views are timed on it
  spef=$dir/views/${level}_all_corners.spef
  take "$spef" "${level}_all_corners.spef" "$final_def"
  for corner in $corners; do
    take "$dir/views/${level}_$corner.lib" "${level}_$corner.lib" "$spef"
  done
  for mode in $modes; do
    take "$dir/views/${level}_$mode.sdc" "${level}_$mode.sdc" "$spef"
  done
done

# The top's signal pins in their order along each edge, from its final DEF
final_def=$build/$top_folder/final/pme_top.def
if [ -s "$final_def" ]; then
  if python3 scripts/pin_table.py "$final_def" --csv "$out.new/pme_top_pins.csv" > /dev/null; then
    printf '%s  %s  %s\n' "$(sha256sum < "$out.new/pme_top_pins.csv" | cut -d' ' -f1)" pme_top_pins.csv \
      "scripts/pin_table.py $final_def" >> "$out.new/manifest.txt"
  else
    echo "handoff: no pin list from $final_def"
    missing=1
  fi
fi

if [ "$missing" -ne 0 ]; then
  echo "handoff: incomplete, nothing replaced in $out (partial views in $out.new)"
  exit 1
fi
rm -rf "$out"
mv "$out.new" "$out"
echo "handoff: complete in $out ($(wc -l < "$out/manifest.txt") files)"
