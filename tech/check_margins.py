#!/usr/bin/env python3
"""Holds the setup margin table to the measured slacks."""

import argparse
import re
import sys
from pathlib import Path

import margins
import parasitics


def read_margins(path):
    found = {}
    names = {name: kind for kind, name in margins.TABLE_NAMES.items()}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"dict set (\S+) (\S+) (\S+)\s*", line)
        if not match or match.group(1) not in names or match.group(2) not in margins.STAGES:
            raise ValueError(f"{path}: unparsed line: {line}")
        key = (match.group(2), names[match.group(1)])
        if key in found:
            raise ValueError(f"{path}: {match.group(1)} {match.group(2)} is set twice")
        found[key] = float(match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", action="append", nargs=5, required=True,
                        metavar=("NAME", "PLACEMENT", "CLOCK_TREE", "GLOBAL_ROUTE", "SIGNOFF"))
    parser.add_argument("--table", default="tech/margins.tcl")
    parser.add_argument("--period-ps", type=float, default=margins.PERIOD_PS,
                        help="clock period of the levels measured, which sets the near-critical bound")
    arguments = parser.parse_args()
    near_critical = margins.NEAR_CRITICAL_SHARE * arguments.period_ps

    # Every endpoint that meets a stage's margin must meet sign-off, and no near-critical
    # endpoint may be more optimistic than the margin, which holds the first for new runs
    try:
        table = read_margins(arguments.table)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    failures = []
    for name, *files, signoff_file in arguments.level:
        signoff = parasitics.read_slacks(signoff_file)
        for stage, path in zip(margins.STAGES, files):
            common, stage_slack, signoff_slack, shift = margins.shifts(parasitics.read_slacks(path), signoff)
            if len(common) < 0.5 * len(signoff):
                failures.append(f"{name} {stage}: only {len(common)} of {len(signoff)} sign-off endpoints in {path}")
                continue
            for kind in margins.CLASSES:
                members = [index for index in range(len(common)) if margins.endpoint_class(common[index]) == kind]
                if not members:
                    continue
                if (stage, kind) not in table:
                    failures.append(f"{name} {stage} {kind}: no margin in {arguments.table}")
                    continue
                margin = table[(stage, kind)]
                missed = [(common[index], stage_slack[index], signoff_slack[index]) for index in members
                          if stage_slack[index] >= margin and signoff_slack[index] < 0]
                beyond = [(common[index], shift[index]) for index in members
                          if stage_slack[index] <= near_critical and shift[index] > margin]
                meet = sum(1 for index in members if stage_slack[index] >= margin)
                print(f"{name} {stage} {kind}: margin {margin:g} ps, {len(members)} endpoints, "
                      f"{meet} meet it, {len(missed)} of those miss sign-off, "
                      f"{len(beyond)} near-critical shifts beyond the margin")
                for endpoint, stage_value, signoff_value in missed[:5]:
                    failures.append(f"{name} {stage}: {endpoint} meets the margin with {stage_value:.1f} ps "
                                    f"and misses sign-off with {signoff_value:.1f} ps")
                for endpoint, value in sorted(beyond, key=lambda item: -item[1])[:5]:
                    failures.append(f"{name} {stage}: {endpoint} shifts {value:+.1f} ps, beyond the margin")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS every endpoint that meets its stage margin meets sign-off")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
