#!/usr/bin/env python3
"""Compares what the top takes at each partition pin with the partition's port budget.

usage: budget_match.py TOP_LOG BUDGETS_TOML PARTITION_LEF [PARTITION_LOG]

TOP_LOG is the log of scripts/path_groups.tcl on the top at the setup corner, whose BUDGET
lines give, for each partition port, the most that the top's paths take ahead of an input or
after an output, counted as the partition's constraints count their delays. BUDGETS_TOML is
the partition's sign-off configuration, whose [[timing.port]] entries for the functional mode
give the delays outside the partition. Every functional port of the partition's LEF but the
clock and the test ports must have a figure, and no figure may exceed its budget.

PARTITION_LOG, the same script's log on the partition, gives for each port the most that the
partition's own paths leave outside it, and the offset of the constraints' reference clock
arrival from the mean (REFERENCE). Both logs count from their level's mean register clock
arrival, the constraints from that reference, so with PARTITION_LOG the figures of both levels
are moved by the offset (inputs less it, outputs plus it) before they are compared with the
budgets. This takes the partition's registers to sit at the top's mean clock arrival, as the
flat timing check confirms within a few ps. Every port must then also have the partition's
figure, no budget may exceed what the partition's own paths allow outside it, and each
crossing is listed with both sides and its room in all (what the partition allows less what the
top takes, which the offset does not change), and each port group (the budget entry that gives
its ports' budget) with the least that each side keeps. Without PARTITION_LOG the top's figures
are compared as they stand.
"""

import fnmatch
import re
import sys
import tomllib

REFERENCE_LINE = re.compile(r"^REFERENCE (\S+) at (-?[0-9.]+) ps, offset (-?[0-9.]+) ps from the mean$")
BUDGET_LINE = re.compile(
    r"^BUDGET (input|output)\s+(\S+)\s+(takes|allows)\s+(-?[0-9.]+) ps, slack\s+(-?[0-9.]+) ps, (\S+) to (\S+)$")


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
    """The port's budget in ps and its group, the names of the entry that gives it: the largest
    of the functional-mode entries that name the port and the key, since an entry after the
    catch-all "*" can only tighten it (raise the delay outside the partition)."""
    best = None
    for entry in entries:
        if "func" not in entry.get("modes", ["func"]) or key not in entry:
            continue
        names = entry.get("name", ["*"])
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in names):
            budget = 1000.0 * max(entry[key])
            if best is None or budget > best[0]:
                best = (budget, " ".join(names))
    return best


def read_figures(path, word, failures):
    """The BUDGET lines of a path_groups.tcl log whose figures are the given kind, and the
    offsets of its REFERENCE lines."""
    figures = {"input": {}, "output": {}}
    offsets = []
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("Error"):
                failures.append(f"the run stopped: {line} ({path})")
            if line.startswith("REFERENCE"):
                match = REFERENCE_LINE.match(line)
                if match:
                    offsets.append(float(match.group(3)))
                else:
                    failures.append(f"unparsed line: {line}")
                continue
            if not line.startswith("BUDGET"):
                continue
            match = BUDGET_LINE.match(line)
            if not match or match.group(3) != word:
                failures.append(f"unparsed line: {line}")
                continue
            direction, port, _word, figure, _slack, start, end = match.groups()
            if port in figures[direction]:
                failures.append(f"two figures for {direction} {port} in {path}")
            figures[direction][port] = (float(figure), start, end)
    return figures, offsets


def main(argv):
    if len(argv) not in (4, 5):
        print(__doc__.strip().splitlines()[2])
        return 2
    log_path, toml_path, lef_path = argv[1:4]
    partition_path = argv[4] if len(argv) == 5 else None
    failures = []

    with open(toml_path, "rb") as source:
        entries = tomllib.load(source).get("timing", {}).get("port", [])
    ports = lef_ports(lef_path)
    for direction in ports:
        ports[direction] = {port for port in ports[direction]
                            if port != "clk" and not port.startswith("scan_")}
    if not ports["input"] or not ports["output"]:
        failures.append(f"no functional input or output pins in {lef_path}")

    taken, _ = read_figures(log_path, "takes", failures)
    allowed = None
    offset = 0.0
    if partition_path:
        allowed, offsets = read_figures(partition_path, "allows", failures)
        if len(offsets) != 1:
            failures.append(f"{partition_path} gives {len(offsets)} reference offsets, not one")
        else:
            offset = offsets[0]
    # inputs count from the reference less the offset, outputs plus it
    shift = {"input": -offset, "output": offset}

    worst = {}
    least_room = {}
    groups = {}
    crossings = []
    for direction, key in (("input", "input_ns"), ("output", "output_ns")):
        for port in sorted(ports[direction]):
            found = port_budget(entries, port, key)
            if found is None:
                failures.append(f"no {key} budget for {direction} {port} in {toml_path}")
                continue
            budget, group = found
            if port not in taken[direction]:
                failures.append(f"no figure of the top for {direction} {port} in {log_path}")
                continue
            take, start, end = taken[direction][port]
            take += shift[direction]
            spare = budget - take
            if direction not in worst or spare < worst[direction][0]:
                worst[direction] = (spare, port, take, budget)
            if take > budget:
                failures.append(f"budget_{direction} {port}: the top takes {take:.1f} ps, "
                                f"the partition's budget is {budget:.0f} ps ({start} to {end})")
            if allowed is None:
                continue
            if port not in allowed[direction]:
                failures.append(f"no figure of the partition for {direction} {port} in {partition_path}")
                continue
            allow, inside_start, inside_end = allowed[direction][port]
            allow += shift[direction]
            room = allow - take
            crossings.append((room, direction, port, take, budget, allow, inside_start, inside_end))
            if direction not in least_room or room < least_room[direction][0]:
                least_room[direction] = (room, port)
            if allow < budget:
                failures.append(f"budget_{direction} {port}: the partition's own paths allow only "
                                f"{allow:.1f} ps outside, under its budget of {budget:.0f} ps "
                                f"({inside_start} to {inside_end})")
            key_group = (direction, group)
            top_spare, pod_spare = budget - take, allow - budget
            if key_group not in groups:
                groups[key_group] = [top_spare, port, pod_spare, port, room, port, 0]
            entry = groups[key_group]
            entry[6] += 1
            if top_spare < entry[0]:
                entry[0:2] = [top_spare, port]
            if pod_spare < entry[2]:
                entry[2:4] = [pod_spare, port]
            if room < entry[4]:
                entry[4:6] = [room, port]
        extra = sorted(set(taken[direction]) - ports[direction])
        if extra:
            failures.append(f"figures for {direction} pins that the partition does not have: {extra}")
        if allowed is not None:
            extra = sorted(set(allowed[direction]) - ports[direction])
            if extra:
                failures.append(f"partition figures for {direction} pins that its LEF does not have: {extra}")

    if partition_path:
        print(f"FIGURE reference_offset_ps {offset:.1f} (the constraints' reference clock arrival less the "
              f"partition's mean; figures below are in the constraints' terms)")
    # Each crossing from the least room: the top's share, the budget, the partition's share
    for room, direction, port, take, budget, allow, inside_start, inside_end in sorted(crossings):
        print(f"CROSSING {direction:6} {port:18} top takes {take:6.1f} ps, budget {budget:4.0f} ps, "
              f"partition allows {allow:6.1f} ps, room {room:6.1f} ps ({inside_start} to {inside_end})")
    for direction in ("input", "output"):
        if direction in worst:
            spare, port, take, budget = worst[direction]
            print(f"FIGURE budget_{direction}_spare_ps {spare:.1f} ({port}: top takes {take:.1f} ps "
                  f"of {budget:.0f} ps, {len(ports[direction])} ports)")
        if direction in least_room:
            room, port = least_room[direction]
            print(f"FIGURE crossing_{direction}_room_ps {room:.1f} ({port})")
    # Each port group (the budget entry that gives its ports' budget): the least that the top's
    # side and the partition's side keep inside the budget, and the least room in all
    for (direction, group), (top_spare, top_port, pod_spare, pod_port, room, room_port, count) in sorted(groups.items()):
        print(f"GROUP {direction:6} [{group}] {count} ports: top keeps {top_spare:.1f} ps ({top_port}), "
              f"partition keeps {pod_spare:.1f} ps ({pod_port}), least room {room:.1f} ps ({room_port})")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    if allowed is None:
        print("PASS every partition port's budget covers what the top takes")
    else:
        print("PASS every partition port's budget covers what the top takes and is within what the partition allows")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot read an input: {error}")
        sys.exit(1)
