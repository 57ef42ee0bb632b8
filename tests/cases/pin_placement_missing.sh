#!/bin/sh
# The partition's pin stage with a pin list that leaves out one pin must stop and name it.
# usage: tests/cases/pin_placement_missing.sh LEVEL_DIR OUT
# LEVEL_DIR holds the speed grade partition's 2_macros.odb; OUT is emptied first.
set -u
cd "$(dirname "$0")/../.."
level_dir=$1
out=$2
rm -rf "$out"
mkdir -p "$out/pme_pod"
cp "$level_dir/2_macros.odb" "$out/pme_pod/"

# every pin but sts_init_done
grep -v -- "-pin_name {sts_init_done}" flow/pme_pod_1ghz_pins.tcl > "$out/pins_without_one.tcl"
if [ "$(wc -l < "$out/pins_without_one.tcl")" -ne "$(($(wc -l < flow/pme_pod_1ghz_pins.tcl) - 1))" ]; then
  echo "FAIL pin_placement_missing: the pin list did not lose exactly one line"
  exit 1
fi

env FLOW_DIR=flow WIRE_RC_FILE=tech/wire_rc.tcl MARGIN_FILE=tech/margins.tcl TECH_DIR=build/tech \
  PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}" THREADS=1 DESIGN=pme_pod \
  NETLIST=build/1ghz/pme_pod/synth/1_synth.v SDC_FILE=constraints/pme_pod_1ghz_func.sdc \
  LEVEL_DIR="$out/pme_pod" BLOCK_LEFS= BLOCK_LIBS= ASYNC_INPUTS= POD_PIN_PLACEMENT="$out/pins_without_one.tcl" \
  laypnr -no_init -no_splash -exit -threads 1 flow/pod_pins.tcl > "$out/pod_pins.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "does not place pin sts_init_done" "$out/pod_pins.log"; then
  echo "PASS pin_placement_missing: detected ($(grep -m1 "does not place pin" "$out/pod_pins.log"))"
  exit 0
fi
echo "FAIL pin_placement_missing: exit $status, the missing pin was not named ($out/pod_pins.log)"
exit 1
