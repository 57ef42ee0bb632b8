#!/usr/bin/env python3
"""Writes one simulation model file for every Vt flavour of the kit's cells.

The kit ships behavioural models for the RVT cells only; the LVT and SLVT cells have the
same function. Sequential outputs get a delay of one time unit, so that a flop behind a
clock gate, which sees the edge a few zero-delay steps later, still samples the old value
of a flop on the ungated clock.
Usage: cell_models.py MODEL_DIR OUT_FILE
"""
import pathlib
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.MULTILINE | re.DOTALL)


def main():
    source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    # functional cells, then the empty tap, fill and decap cells
    files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
    if not files:
        sys.exit(f"no cell models in {source}")
    parts = ["`timescale 1ps/1ps\n"]
    modules = 0
    for path in files:
        text = path.read_text()
        sequential = "_SEQ_" in path.name
        # primitives and anything else outside the cell modules, once
        parts.append(MODULE.sub("", text))
        for match in MODULE.finditer(text):
            body = match.group(0)
            if sequential:
                body = re.sub(r"^(\s*)buf\s*\((Q|QN),", r"\1buf #1 (\2,", body, flags=re.MULTILINE)
            for flavour in ("R", "L", "SL"):
                parts.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}", 1) + "\n")
                modules += 1
    target.write_text("".join(parts))
    print(f"{modules} cell models in {target}")


if __name__ == "__main__":
    main()
