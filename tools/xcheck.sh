#!/bin/sh
# Four-state simulation of pme_top in poppy: no control output unknown once a reset has acted.
# Usage: tools/xcheck.sh [RTL_FILE SED_SCRIPT]   (the optional pair runs on an altered copy)
# XCHECK_SOURCE names a folder that holds rtl/ and tb/ in place of the repository's own (the
# ECO's patched copy), and XCHECK_OUT the output folder.
set -u
cd "$(dirname "$0")/.."

source=${XCHECK_SOURCE:-}
out=${XCHECK_OUT:-build/checks/xcheck}
bench=${source:+$source/}tb
mkdir -p "$out"
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || {
  echo "FAIL cannot read the RTL list of design.json"; exit 1; }

# The same files, in the same order, from the other source folder
if [ -n "$source" ]; then
  [ -d "$source/rtl" ] && [ -s "$bench/xcheck_tb.sv" ] || { echo "FAIL $source holds no rtl/ and tb/xcheck_tb.sv"; exit 1; }
  rtl=$(echo "$rtl" | sed "s|^rtl/|$source/rtl/|")
  for file in $rtl; do
    [ -s "$file" ] || { echo "FAIL cannot read $file"; exit 1; }
  done
fi

# altered copy of one RTL file
if [ $# -eq 2 ]; then
  mkdir -p "$out/altered"
  altered="$out/altered/$(basename "$1")"
  sed -f "$2" "$1" > "$altered" || { echo "FAIL cannot apply $2"; exit 1; }
  if cmp -s "$1" "$altered"; then
    echo "FAIL $2 changes nothing in $1"; exit 1
  fi
  rtl=$(echo "$rtl" | sed "s|^$1\$|$altered|")
fi

{
  echo "$cells"
  echo "$bench/models/fakeram_256x128.sv"
  echo "$bench/models/fakeram7_64x256.sv"
  echo "$rtl"
  echo "$bench/xcheck_tb.sv"
} > "$out/files.f"

poppy sim -f "$out/files.f" --top xcheck_tb --seed 1 --threads 1 --build-threads 1 > "$out/xcheck.log" 2>&1
status=$?
grep -E "XCHECK|FIGURE|rror|step:" "$out/xcheck.log" | head -30
if [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$out/xcheck.log" && ! grep -q "XCHECK FAIL" "$out/xcheck.log"; then
  echo "PASS xcheck ($out/xcheck.log)"
  exit 0
fi
echo "FAIL xcheck, exit $status ($out/xcheck.log)"
exit 1
