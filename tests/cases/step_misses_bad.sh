#!/bin/bash
# scripts/step_misses.py on bad inputs: each case must be judged as it says, or this case fails.
#   tests/cases/step_misses_bad.sh OUT
set -u
cd "$(dirname "$0")/../.."
out=${1:?usage: step_misses_bad.sh OUT}
rm -rf "$out"
mkdir -p "$out"
printf 'known_row  a known miss\nother_row  another\n' > "$out/pending"
status=0

# expect NAME EXIT SUMMARY_TEXT ARGUMENTS...: the script must end with that exit code
expect () {
  local name=$1 wanted=$2 text=$3
  shift 3
  printf '%b' "$text" > "$out/$name.txt"
  python3 scripts/step_misses.py "$out/$name.txt" "$out/pending" "$@" > "$out/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$wanted" ]; then
    echo "PASS $name: exit $got as required"
  else
    echo "FAIL $name: exit $got, not $wanted"; cat "$out/$name.log"; status=1
  fi
}

expect all_pass 0 'PASS one, 3 s\nPASS two, 4 s\n' one=known_row
expect known_miss 3 'FAIL one, 3 s\nPASS two, 4 s\n' one=known_row
expect unknown_miss 1 'PASS one, 3 s\nFAIL two, 4 s\n' one=known_row
expect row_not_pending 1 'FAIL one, 3 s\n' one=known_row,closed_row
expect check_missing 1 'PASS two, 4 s\n' one=known_row
expect unread_line 1 'PASS one, 3 s\nsomething else\n' one=known_row
expect empty 1 '' one=known_row
exit $status
