#!/usr/bin/env python3
"""Copies a netlist with one AND2 gate turned into an OR2 of the same drive and Vt.

Usage: swap_gate.py IN OUT [FLOP]
The gate is the AND2 that drives the D pin of the first flop whose name holds FLOP
(default req_credit, the request credit register at the partition's output pin), so the
fault shows at a port within a few cycles of reset.
"""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    flop_name = sys.argv[3] if len(sys.argv) > 3 else "req_credit"
    with open(source) as netlist:
        text = netlist.read()

    cells = list(re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL))
    drivers = {}
    for cell in cells:
        if cell.group(1).startswith("AND2"):
            output = re.search(r"\.Y\(([^()]*)\)", cell.group(3))
            if output:
                drivers[output.group(1).strip()] = cell

    for cell in cells:
        if flop_name in cell.group(2) and re.match(r"S?DF", cell.group(1)):
            data = re.search(r"\.D\(([^()]*)\)", cell.group(3))
            if data and data.group(1).strip() in drivers:
                gate = drivers[data.group(1).strip()]
                break
    else:
        sys.exit(f"no AND2 drives the D pin of a flop named *{flop_name}* in {source}")

    master = gate.group(1)
    text = text[:gate.start(1)] + "OR2" + master[len("AND2"):] + text[gate.end(1):]
    with open(target, "w") as netlist:
        netlist.write(text)
    print(f"{gate.group(2)}: {master} swapped for OR2{master[len('AND2'):]}")


if __name__ == "__main__":
    main()
