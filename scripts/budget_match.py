#!/usr/bin/env python3
"""Compares what the top takes at each partition pin with the partition's port budget.

usage: budget_match.py TOP_LOG BUDGETS_TOML PARTITION_LEF

TOP_LOG is the log of scripts/path_groups.tcl on the top at the setup corner, whose BUDGET
lines give, for each partition port, the most that the top's paths take ahead of an input or
after an output, counted as the partition's constraints count their delays. BUDGETS_TOML is
the partition's sign-off configuration, whose [[timing.port]] entries for the functional mode
give the delays outside the partition. Every functional port of the partition's LEF but the
clock and the test ports must have a figure, and no figure may exceed its budget.
"""

import fnmatch
import re
import sys
import tomllib

BUDGET_LINE = re.compile(
    r"^BUDGET (input|output)\s+(\S+)\s+takes\s+(-?[0-9.]+) ps, slack\s+(-?[0-9.]+) ps, (\S+) to (\S+)$")


def lef_ports(path):
    """Port names without their bit index, by direction, from a LEF abstract."""
    ports = {"input": set(), "output": set()}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif pin is not None and len(words) >= 2 and words[0] == "DIRECTION":
                direction = words[1].lower()
                if direction in ports:
                    ports[direction].add(pin)
                pin = None
    return ports


def port_budget(entries, port, key):
    """The first functional-mode entry naming the port and the key gives its budget in ps."""
    for entry in entries:
        if "func" not in entry.get("modes", ["func"]) or key not in entry:
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in entry.get("name", ["*"])):
            return 1000.0 * max(entry[key])
    return None


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[2])
        return 2
    log_path, toml_path, lef_path = argv[1:]
    failures = []

    with open(toml_path, "rb") as source:
        entries = tomllib.load(source).get("timing", {}).get("port", [])
    ports = lef_ports(lef_path)
    for direction in ports:
        ports[direction] = {port for port in ports[direction]
                            if port != "clk" and not port.startswith("scan_")}
    if not ports["input"] or not ports["output"]:
        failures.append(f"no functional input or output pins in {lef_path}")

    taken = {"input": {}, "output": {}}
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("Error"):
                failures.append(f"the top's run stopped: {line}")
            if not line.startswith("BUDGET"):
                continue
            match = BUDGET_LINE.match(line)
            if not match:
                failures.append(f"unparsed line: {line}")
                continue
            direction, port, take, _slack, start, end = match.groups()
            if port in taken[direction]:
                failures.append(f"two figures for {direction} {port}")
            taken[direction][port] = (float(take), start, end)

    worst = {}
    for direction, key in (("input", "input_ns"), ("output", "output_ns")):
        for port in sorted(ports[direction]):
            budget = port_budget(entries, port, key)
            if budget is None:
                failures.append(f"no {key} budget for {direction} {port} in {toml_path}")
                continue
            if port not in taken[direction]:
                failures.append(f"no figure of the top for {direction} {port} in {log_path}")
                continue
            take, start, end = taken[direction][port]
            spare = budget - take
            if direction not in worst or spare < worst[direction][0]:
                worst[direction] = (spare, port, take, budget)
            if take > budget:
                failures.append(f"budget_{direction} {port}: the top takes {take:.1f} ps, "
                                f"the partition's budget is {budget:.0f} ps ({start} to {end})")
        extra = sorted(set(taken[direction]) - ports[direction])
        if extra:
            failures.append(f"figures for {direction} pins that the partition does not have: {extra}")

    for direction in ("input", "output"):
        if direction in worst:
            spare, port, take, budget = worst[direction]
            print(f"FIGURE budget_{direction}_spare_ps {spare:.1f} ({port}: top takes {take:.1f} ps "
                  f"of {budget:.0f} ps, {len(ports[direction])} ports)")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS every partition port's budget covers what the top takes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot read an input: {error}")
        sys.exit(1)
