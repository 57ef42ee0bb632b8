#!/usr/bin/env python3
"""Copies a netlist with a chain of buffers put in front of one instance pin.

Usage: insert_buffers.py IN OUT INSTANCE PIN COUNT
Used to make bad inputs for the clock and flat timing measurements: a late clock at one
sink, or a slow path into a partition.
"""
import re
import sys


def main():
    source, target, instance, pin, count = sys.argv[1:6]
    count = int(count)
    with open(source) as netlist:
        text = netlist.read()

    start = re.search(r"\s\\?" + re.escape(instance) + r"\s*\(", text)
    if not start:
        sys.exit(f"no instance {instance} in {source}")
    end = text.index(");", start.end())
    body = text[start.end():end]
    connection = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", body)
    if not connection:
        sys.exit(f"no pin {pin} on {instance}")
    net = connection.group(1)

    names = [f"inserted_delay_{index}" for index in range(count)]
    body = body[:connection.start(1)] + names[-1] + " " + body[connection.end(1):]
    chain = "".join(f" wire {name};\n" for name in names)
    previous = net
    for index, name in enumerate(names):
        chain += f" BUFx2_ASAP7_75t_R inserted_buffer_{index} (.A({previous}), .Y({name}));\n"
        previous = name

    closing = text.index("endmodule", end)
    text = text[:start.end()] + body + text[end:closing] + chain + text[closing:]
    with open(target, "w") as netlist:
        netlist.write(text)
    print(f"{count} buffers in front of {instance}/{pin}, from net {net.strip()}")


if __name__ == "__main__":
    main()
