#!/bin/bash
# Builds and runs the Murphi models, then their fault variants, which must fail.
set -u
models=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/model}
mkdir -p "$out"
status=0

verify () {
  local name=$1 source=$2 deadlock=$3 expect=$4
  rumur --deadlock-detection "$deadlock" "$source" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1 || { echo "model $name: rumur failed"; status=1; return; }
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "model $name: compile failed"; status=1; return; }
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  local code=$?
  local states=$(grep -Eo '[0-9]+ states' "$out/$name.log" | head -1)
  if [ "$expect" = pass ] && [ $code -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "model $name: no error, $states"
  elif [ "$expect" = fail ] && [ $code -ne 124 ] && grep -Eq "Assertion failed|invariant .* failed|deadlock" "$out/$name.log"; then
    echo "model $name: fault found as expected: $(grep -Eo 'Assertion failed.*|invariant .* failed|deadlock.*' "$out/$name.log" | head -1)"
  else
    echo "model $name: unexpected result (exit $code), see $out/$name.log"
    status=1
  fi
}

variant () {
  local source=$1 constant=$2 value=$3 name=$4
  sed "s/^  $constant : [a-z0-9]*;/  $constant : $value;/" "$models/$source" > "$out/$name.m"
  grep -q "^  $constant : $value;" "$out/$name.m" || { echo "model $name: constant $constant not found"; status=1; return 1; }
}

verify swap_messages "$models/swap_messages.m" stuck pass
verify lookup_pipeline "$models/lookup_pipeline.m" off pass

# the faults of DR-3 (release without waiting), DR-2 (write before read) and DR-6 (override by cycles)
variant swap_messages.m RELEASE_WAITS_FOR_ACCEPTED false release_no_wait && verify release_no_wait "$out/release_no_wait.m" stuck fail
variant swap_messages.m WRITE_WAITS_FOR_READ false write_before_read && verify write_before_read "$out/write_before_read.m" stuck fail
variant lookup_pipeline.m FIXED_OVERRIDE_CYCLES 2 override_by_cycles && verify override_by_cycles "$out/override_by_cycles.m" off fail

exit $status
