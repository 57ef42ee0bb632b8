#!/usr/bin/env python3
"""Copies a netlist with the scan input of one flop tied low: one chain link is cut.

Usage: cut_scan_link.py IN OUT [INSTANCE]   (default: the 100th scan flop of the netlist)
"""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as netlist:
        text = netlist.read()

    flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\?\S+)\s*\(", text, re.MULTILINE))
    if len(sys.argv) > 3:
        flops = [flop for flop in flops if flop.group(1).lstrip("\\") == sys.argv[3]]
    else:
        flops = flops[99:100]
    if not flops:
        sys.exit(f"no such scan flop in {source}")
    flop = flops[0]
    end = text.index(");", flop.end())
    link = re.search(r"\.SI\(([^()]*)\)", text[flop.end():end])
    if not link:
        sys.exit(f"{flop.group(1)} has no scan input")
    at = flop.end() + link.start(1)
    text = text[:at] + "1'b0" + text[flop.end() + link.end(1):]
    with open(target, "w") as netlist:
        netlist.write(text)
    print(f"scan input of {flop.group(1)} cut from {link.group(1).strip()}")


if __name__ == "__main__":
    main()
