#!/bin/sh
# Scan shift simulation of the stitched netlists in Icarus Verilog: the top with its
# partitions (24 chains), or a partition alone (4 chains).
# Usage: scripts/scan_shift.sh top POD_NETLIST TOP_NETLIST | pod POD_NETLIST
# SCAN_LONGEST (default 1600, the specification's limit) bounds the chain length looked for.
set -u
cd "$(dirname "$0")/.."

level=${1:-top}
pod=${2:-build/pme_pod/12_route.v}
top=${3:-build/pme_top/13_eco.v}
longest=${SCAN_LONGEST:-1600}
out=${SCAN_OUT_DIR:-build/checks/scan}/$level
mkdir -p "$out"

case $level in
  top) netlists="$pod $top"; pod_only=0; chains=24 ;;
  pod) netlists="$pod"; pod_only=1; chains=4 ;;
  *) echo "FAIL level is top or pod, not $level"; exit 1 ;;
esac
for file in $netlists; do
  [ -s "$file" ] || { echo "FAIL cannot read $file"; exit 1; }
done

python3 scripts/cell_models.py /opt/orfs/flow/platforms/asap7/verilog/stdcell "$out/cells.v" || {
  echo "FAIL cannot write the cell models"; exit 1; }

# every scan flop of the design: the partition's once per instance, and the top's own
pod_flops=$(grep -cE '^\s*SDFH\w+\s' "$pod")
if [ "$level" = top ]; then
  pods=$(grep -cE '^\s*pme_pod\s+\S+\s*\(' "$top")
  top_flops=$(grep -cE '^\s*SDFH\w+\s' "$top")
  expected=$((pods * pod_flops + top_flops))
  echo "scan flops: $pods x $pod_flops in the partitions, $top_flops in the top, $expected in all"
else
  expected=$pod_flops
  echo "scan flops: $expected in the partition"
fi

rm -f "$out/scan_shift.vvp" "$out/scan_shift.log"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -P scan_shift_tb.POD_ONLY=$pod_only \
  -P scan_shift_tb.LONGEST=$longest "$out/cells.v" \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv $netlists tb/scan_shift_tb.sv \
  > "$out/compile.log" 2>&1
if [ ! -s "$out/scan_shift.vvp" ] || grep -q "error" "$out/compile.log"; then
  grep "error" "$out/compile.log" | head -10
  echo "FAIL cannot compile the scan simulation ($out/compile.log)"
  exit 1
fi
vvp -n "$out/scan_shift.vvp" > "$out/scan_shift.log" 2>&1
cat "$out/scan_shift.log"

shifted=$(sed -n 's/^FIGURE scan_flops_shifted //p' "$out/scan_shift.log")
if ! grep -q "^SCAN PASS" "$out/scan_shift.log"; then
  echo "FAIL scan shift: a chain does not shift ($out/scan_shift.log)"
  exit 1
fi
if [ "$shifted" != "$expected" ]; then
  echo "FAIL scan shift: the chains hold $shifted flops, the netlists $expected"
  exit 1
fi
echo "PASS scan shift: $chains chains, $shifted flops"
