#!/usr/bin/env python3
"""Cell counts of a netlist by kind and threshold voltage, and the SLVT share.

Usage: cell_report.py NETLIST.v [--max-slvt 25]
"""

import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
VT_SUFFIX = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def instances(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement, flags=re.S)
        if match and match.group(1) not in KEYWORDS:
            yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=None, help="fail above this SLVT percentage")
    arguments = parser.parse_args()

    by_vt = Counter()
    macros = Counter()
    registers = 0
    cells = 0
    for cell in instances(arguments.netlist):
        if "_ASAP7_75t" not in cell:
            macros[cell] += 1
            continue
        if cell.startswith(PHYSICAL):
            continue
        cells += 1
        suffix = cell[cell.rindex("_"):]
        by_vt[VT_SUFFIX.get(suffix, "other")] += 1
        if cell.startswith(("DFF", "SDF")):
            registers += 1

    if cells == 0:
        sys.exit(f"cell_report: no standard cells in {arguments.netlist}")
    slvt = 100.0 * by_vt["SLVT"] / cells
    print(f"netlist {arguments.netlist}")
    print(f"cells {cells}")
    print(f"registers {registers}")
    for vt in ("LVT", "RVT", "SLVT", "other"):
        if by_vt[vt]:
            print(f"{vt} {by_vt[vt]} ({100.0 * by_vt[vt] / cells:.1f}%)")
    for name, count in sorted(macros.items()):
        print(f"macro {name} {count}")
    if arguments.max_slvt is not None and slvt > arguments.max_slvt:
        print(f"FAIL SLVT share {slvt:.1f}% over {arguments.max_slvt}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
