#!/bin/bash
# Collects the hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC.
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/handoff}
mkdir -p "$out"
missing=0

take () {
  local source=$1 target=$2
  if [ -s "$source" ]; then
    cp "$source" "$out/$target"
  else
    echo "handoff: missing $source"
    missing=1
  fi
}

for level in pme_pod pme_top; do
  take build/$level/final/$level.gds $level.gds
  take build/$level/12_route.v $level.v
  take build/$level/12_route.spef $level.spef
  take constraints/${level}_func.sdc ${level}_func.sdc
  take constraints/${level}_shift.sdc ${level}_shift.sdc
done

# abstract and timing views of each level, one corner each
for level in pme_pod pme_top; do
  take build/$level/views/$level.lef $level.lef
  for corner in SS TT FF; do
    take build/$level/views/${level}_$corner.lib ${level}_$corner.lib
  done
done

if [ "$missing" -ne 0 ]; then
  echo "handoff: incomplete in $out"
  exit 1
fi
echo "handoff: complete in $out"
