#!/usr/bin/env python3
"""Judges a check run's summary against the project's open items.

usage: step_misses.py SUMMARY PENDING CHECK=ROW[,ROW...] ...

SUMMARY is a summary written by a check run of the project (flow/level_checks.mk), one line for
each check, 'PASS NAME, N s' or 'FAIL NAME, N s'. PENDING is signoff/pending, whose rows begin
with their name. Each CHECK=ROWS argument names a check whose failure is a known miss, open on
those rows. Every named check must have a line in the summary. The result is:
- exit 0: every check of the summary passed;
- exit 3 (open): every check that failed is named here and each of its rows stands in PENDING;
- exit 1: a check failed that is not named, a named check has no line, a row is not pending,
  a line cannot be read, or the summary is missing or empty.
"""

import re
import sys

LINE = re.compile(r"^(PASS|FAIL) (\S+), [0-9]+ s$")


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 1
    summary_path, pending_path = argv[1], argv[2]
    known = {}
    for argument in argv[3:]:
        check, _, rows = argument.partition("=")
        if not check or not rows:
            print(f"FAIL cannot read the argument {argument!r}")
            return 1
        known[check] = rows.split(",")
    try:
        with open(summary_path) as source:
            lines = [line.rstrip("\n") for line in source if line.strip()]
        with open(pending_path) as source:
            pending = {line.split()[0] for line in source if line.strip()}
    except OSError as error:
        print(f"FAIL cannot read an input: {error}")
        return 1
    if not lines:
        print(f"FAIL {summary_path} is empty")
        return 1

    failures = []
    open_items = []
    results = {}
    for line in lines:
        match = LINE.match(line)
        if not match:
            failures.append(f"cannot read the summary line {line!r}")
            continue
        results[match.group(2)] = match.group(1)
    for check in known:
        if check not in results:
            failures.append(f"the summary has no line for {check}")
    for check, result in results.items():
        if result == "PASS":
            continue
        if check not in known:
            failures.append(f"{check} failed and is no known miss")
            continue
        missing = [row for row in known[check] if row not in pending]
        if missing:
            failures.append(f"{check} failed and its rows {missing} are not in {pending_path}")
        else:
            open_items.append(f"{check} (rows {', '.join(known[check])})")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    if open_items:
        for item in open_items:
            print(f"OPEN {item}")
        return 3
    print(f"PASS every check of {summary_path} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
