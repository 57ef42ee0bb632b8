#!/usr/bin/env python3
"""Copies a top DEF with one partition moved east, so that its channel is too wide.

Usage: widen_channel.py IN OUT [INSTANCE] [MICRONS]   (default: u_pod1 by 3 um)
"""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    instance = sys.argv[3] if len(sys.argv) > 3 else "u_pod1"
    shift = float(sys.argv[4]) if len(sys.argv) > 4 else 3.0
    with open(source) as layout:
        text = layout.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placement = re.compile(r"(- " + re.escape(instance) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)")

    def move(match):
        return f"{match.group(1)}{int(match.group(2)) + round(shift * units)} {match.group(3)}"

    text, count = placement.subn(move, text, count=1)
    if count != 1:
        sys.exit(f"no placed component {instance} in {source}")
    with open(target, "w") as layout:
        layout.write(text)
    print(f"{instance} moved {shift} um east")


if __name__ == "__main__":
    main()
