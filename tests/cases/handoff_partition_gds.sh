#!/bin/bash
# The partition inside a hand-off's top GDS, against that hand-off's partition GDS and
# against another set's (the other speed grade's or the derivative's). Every set's partition
# is a cell named pme_pod, so the two are told apart by a digest of the cell's shapes,
# instances and the cells below it. The first comparison must match and the second must not.
#   tests/cases/handoff_partition_gds.sh HANDOFF OTHER_HANDOFF [WORK]
set -u
cd "$(dirname "$0")/../.."
handoff=${1:?hand-off folder}
other=${2:?hand-off folder of another set}
work=${3:-${handoff%/}-gds-test}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
passed=0
failed=0

pass () { passed=$((passed + 1)); echo "PASS $1"; }
fail () { failed=$((failed + 1)); echo "FAIL $1"; }

# digest NAME GDS [PREFIX]: the digest of pme_pod in GDS, in WORK/NAME.txt
digest () {
  local name=$1 gds=$2 prefix=${3:-}
  if [ ! -s "$gds" ]; then
    fail "$name: missing $gds"
    return 1
  fi
  if "$python" scripts/gds_cell_digest.py "$gds" pme_pod ${prefix:+--renamed-prefix "$prefix"} \
       > "$work/$name.txt" 2> "$work/$name.log" && grep -q '^layouts below ' "$work/$name.txt"; then
    return 0
  fi
  fail "$name: no digest of pme_pod in $gds ($work/$name.log)"
  return 1
}

# same PARTITION: the top's partition has the structure of digest PARTITION; the lines
# that differ go to WORK/top_against_PARTITION.diff
same () {
  diff "$work/top.txt" "$work/$1.txt" > "$work/top_against_$1.diff"
}

# differing PARTITION: the digest lines that differ, by their first words
differing () {
  grep -E '^[<>] ' "$work/top_against_$1.diff" | sed -E 's/^[<>] //; s/ (shapes|dbu|[0-9]+) .*//' | sort -u \
    | paste -sd';' - | sed 's/;/; /g'
}

# The other hand-off must be another set
if [ "$(realpath "$handoff")" = "$(realpath "$other")" ]; then
  fail "setup: $handoff is given as both hand-offs"
  echo "$passed passed, $failed failed"
  exit 1
fi

# The top's merge prefixes the partition's own cells with its name
digest top "$handoff/pme_top.gds" pme_pod_
digest own "$handoff/pme_pod.gds"
digest other "$other/pme_pod.gds"
if [ "$failed" -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# its own partition
if same own; then
  pass "own: pme_pod in $handoff/pme_top.gds equals $handoff/pme_pod.gds ($(grep -c '' "$work/top.txt") digest lines)"
else
  fail "own: pme_pod in $handoff/pme_top.gds differs from $handoff/pme_pod.gds in: $(differing own)"
fi

# the other set's partition must fail the comparison
if same other; then
  fail "other: pme_pod in $handoff/pme_top.gds equals $other/pme_pod.gds, so the two sets cannot be told apart"
else
  pass "other: pme_pod in $handoff/pme_top.gds differs from $other/pme_pod.gds in: $(differing other)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
