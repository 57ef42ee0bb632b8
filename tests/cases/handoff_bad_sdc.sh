#!/bin/bash
# Runs the hand-off timing of the partition (functional mode, slow corner) on copies of a
# hand-off folder: as delivered, with an SDC line that names a port the partition does not
# have, and with one output left without an output delay. The first must pass and the other
# two must fail with the line that names the fault.
#   tests/cases/handoff_bad_sdc.sh [HANDOFF] [WORK]
set -u
cd "$(dirname "$0")/../.."
handoff=$(realpath "${1:-build/handoff}")
work=${2:-build/handoff-sdc-test}
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
sdc=pme_pod_func.sdc
passed=0
failed=0

# mirror NAME: a folder of links to the hand-off's files, the SDC a copy of its own
mirror () {
  mkdir -p "$work/$1"
  for file in "$handoff"/*; do
    [ -f "$file" ] && ln -s "$file" "$work/$1/"
  done
  rm "$work/$1/$sdc"
  cp "$handoff/$sdc" "$work/$1/$sdc"
}

# expect NAME STATUS PATTERN: the timing of copy NAME must exit with STATUS and print PATTERN
expect () {
  local name=$1 status=$2 pattern=$3
  LEVELS=pme_pod MODES=func CORNERS=SS scripts/handoff_timing.sh "$work/$name" > "$work/$name.log" 2>&1
  local got=$?
  local seen=$([ "$got" -eq 0 ] && echo 0 || echo 1)
  if [ "$seen" -eq "$status" ] && grep -q -- "$pattern" "$work/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -m1 -- "$pattern" "$work/$name.log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $got, expected $status with '$pattern' ($work/$name.log)"
  fi
}

# as delivered
mirror whole
expect whole 0 "handoff timing: every session read its SDC cleanly"

# a load on a port that the partition does not have
mirror missing_port
echo "set_load 5 [get_ports no_such_port]" >> "$work/missing_port/$sdc"
expect missing_port 1 "FAIL sdc: .*no_such_port"

# sts_init_done taken out of every output delay, which leaves its endpoint unconstrained;
# continued lines are joined first
mirror unconstrained
sed -i -e ':join' -e '/\\$/N; s/\\\n//; t join' "$work/unconstrained/$sdc"
sed -i '/^set_output_delay/ s/\([ {]\)sts_init_done\([ }]\)/\1\2/' "$work/unconstrained/$sdc"
if grep -q '^set_output_delay.*sts_init_done' "$work/unconstrained/$sdc" \
   || ! grep -q '^set_output_delay' "$work/unconstrained/$sdc"; then
  failed=$((failed + 1))
  echo "FAIL unconstrained: could not take sts_init_done out of the output delays"
else
  expect unconstrained 1 "FAIL check_setup: .*unconstrained"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
