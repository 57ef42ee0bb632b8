#!/usr/bin/env python3
"""Share of SLVT cells over the whole design, from each level's final netlist."""
import re
import sys

# Limit of the specification, in percent of cells
LIMIT_PCT = 25.0

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
POD = re.compile(r"^\s*pme_pod\s+\S+\s*\(", re.MULTILINE)


def read(path):
    with open(path) as netlist:
        return netlist.read()


def count(text, path):
    counts = {"L": 0, "R": 0, "SL": 0}
    for cell, vt in INSTANCE.findall(text):
        if not PHYSICAL.match(cell):
            counts[vt] += 1
    if sum(counts.values()) == 0:
        raise ValueError(f"no standard cell found in {path}")
    return counts


def main():
    if len(sys.argv) != 3:
        print("usage: slvt_share.py POD_NETLIST TOP_NETLIST")
        return 1
    pod_path, top_path = sys.argv[1], sys.argv[2]
    try:
        pod = count(read(pod_path), pod_path)
        top_text = read(top_path)
        top = count(top_text, top_path)
        instances = len(POD.findall(top_text))
        if instances == 0:
            raise ValueError(f"no pme_pod instance in {top_path}")
    except (OSError, ValueError) as error:
        print(f"FAIL cannot measure: {error}")
        return 1

    print(f"pme_pod instances: {instances}")
    total = {vt: instances * pod[vt] + top[vt] for vt in pod}
    failed = False
    for name, counts in (("pod", pod), ("top", top), ("design", total)):
        cells = sum(counts.values())
        share = 100.0 * counts["SL"] / cells
        print(f"{name}: {cells} cells, L {counts['L']}, R {counts['R']}, SL {counts['SL']}")
        print(f"FIGURE slvt_share_{name}_pct {share:.2f}")
        if share <= LIMIT_PCT:
            print(f"PASS slvt_share_{name}_pct: {share:.2f}, at most {LIMIT_PCT}")
        else:
            print(f"FAIL slvt_share_{name}_pct: {share:.2f}, at most {LIMIT_PCT}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
