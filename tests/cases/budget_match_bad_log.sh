#!/bin/sh
# The budget comparison on bad inputs made from a real log of the top: it must fail where a
# partition port has no figure or a figure line cannot be read, and pass where every budget
# is raised far above what the top takes.
# usage: tests/cases/budget_match_bad_log.sh TOP_LOG PARTITION_LEF OUT
set -u
cd "$(dirname "$0")/../.."
log=$1
lef=$2
out=$3
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# expect NAME STATUS PATTERN LOG TOML: the check must exit with STATUS and print PATTERN
expect() {
  python3 scripts/budget_match.py "$4" "$5" "$lef" > "$out/$1.txt" 2>&1
  status=$?
  if [ $status -eq "$2" ] && grep -q -- "$3" "$out/$1.txt"; then
    passed=$((passed + 1))
    echo "PASS budget_match $1: $(grep -m1 -- "$3" "$out/$1.txt")"
  else
    failed=$((failed + 1))
    echo "FAIL budget_match $1: exit $status, no '$3' ($out/$1.txt)"
  fi
}

if ! grep -q "^BUDGET output xlt_valid " "$log"; then
  echo "FAIL budget_match: $log has no figure for xlt_valid to remove"
  exit 1
fi

# xlt_valid's figure removed
grep -v "^BUDGET output xlt_valid " "$log" > "$out/without_xlt_valid.log"
expect missing_port 1 "FAIL no figure of the top for output xlt_valid" "$out/without_xlt_valid.log" \
  signoff/pme_pod_1ghz.toml

# a figure line cut short
sed 's/^\(BUDGET output xlt_valid .*takes\).*/\1/' "$log" > "$out/cut_line.log"
expect cut_line 1 "FAIL unparsed line: BUDGET output xlt_valid" "$out/cut_line.log" signoff/pme_pod_1ghz.toml

# the partition's configuration with every functional budget at 0.9 ns
sed 's/^\(input_ns\|output_ns\) = \[0.0, 0.[0-9]*\]/\1 = [0.0, 0.9]/' signoff/pme_pod_1ghz.toml > "$out/wide.toml"
expect wide_budgets 0 "PASS every partition port's budget covers" "$log" "$out/wide.toml"

echo "budget_match cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
