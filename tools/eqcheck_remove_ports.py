#!/usr/bin/env python3
"""Copies a netlist with some output ports of the top module turned into inner wires.

Usage: eqcheck_remove_ports.py IN OUT TOP PORT..
"""
import re
import sys


def main():
    source, target, top = sys.argv[1:4]
    ports = sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()

    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        sys.exit(f"no module {top} in {source}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    names = [name.strip() for name in header.group(1).split(",")]

    for port in ports:
        if port not in names:
            sys.exit(f"{top} has no port {port}")
        names.remove(port)

        # The declaration stays, as a wire, for the cells and assigns that drive it
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"{port} is declared {count} times as an output in {source}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", re.MULTILINE)
        first = wire.search(body)
        body = body[:first.end()] + wire.sub("", body[first.end():])

    ports_text = ",\n    ".join(names)
    text = text[:header.start(1)] + ports_text + text[header.end(1):header.end()] + body + text[end:]
    with open(target, "w") as netlist:
        netlist.write(text)
    print(f"{target}: {', '.join(ports)} taken off the ports of {top}")


if __name__ == "__main__":
    main()
