"""Digest of one cell of a GDS file and of the cells below it, for comparing a partition's
structure inside a top's GDS with the partition's own GDS.

    python3 scripts/gds_cell_digest.py LAYOUT.gds CELL [--renamed-prefix PREFIX]

The top's GDS merge renames each of the partition's own cells but the kit's with the
partition's name as a prefix (CELL_VIA_..., CELL_fakeram_...). --renamed-prefix takes that
prefix off the names below CELL again, so that both files give the same names.
"""

import argparse
import hashlib
import sys

import klayout.db as db


def sha(lines):
    digest = hashlib.sha256()
    for line in sorted(lines):
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def properties(values):
    return ",".join(f"{key}={values[key]}" for key in sorted(values, key=str))


def shape_lines(layout, cell):
    """Shapes of the cell itself, layer by layer: {"layer/datatype": [text, ...]}"""
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype}"
        layers.setdefault(key, []).extend(shape.to_s() for shape in shapes.each())
    return layers


def instance_lines(layout, cell, name_of):
    lines = []
    for instance in cell.each_inst():
        line = f"{name_of(instance.cell_index)} {instance.cplx_trans}"
        if instance.is_regular_array():
            line += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
        if instance.has_prop_id():
            line += f" props {properties(instance.properties())}"
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("cell")
    parser.add_argument("--renamed-prefix", default="")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.layout)
    cell = layout.cell(args.cell)
    if cell is None:
        print(f"gds_cell_digest: no cell {args.cell} in {args.layout}", file=sys.stderr)
        return 1

    prefix = args.renamed_prefix

    def name_of(index):
        name = layout.cell(index).name
        if prefix and name.startswith(prefix):
            return name[len(prefix):]
        return name

    # The kit's cells keep their names, so a name found twice after the prefix is taken off
    # would join two different cells
    below = sorted(cell.called_cells())
    names = [name_of(index) for index in below]
    if len(set(names)) != len(names):
        print(f"gds_cell_digest: names below {args.cell} clash without the prefix {prefix}", file=sys.stderr)
        return 1

    box = cell.bbox()
    print(f"cell {args.cell} dbu {layout.dbu:g} bbox {box}")
    layers = shape_lines(layout, cell)
    for key in sorted(layers, key=lambda text: tuple(int(part) for part in text.split("/"))):
        print(f"layer {key} shapes {len(layers[key])} {sha(layers[key])}")
    instances = instance_lines(layout, cell, name_of)
    print(f"instances {len(instances)} {sha(instances)}")
    print(f"cells below {len(names)} {sha(names)}")

    # Each cell below by its shapes and instances
    below_lines = []
    for index, name in zip(below, names):
        child = layout.cell(index)
        child_layers = shape_lines(layout, child)
        parts = [f"{key}:{sha(child_layers[key])}" for key in sorted(child_layers)]
        parts.append(f"instances:{sha(instance_lines(layout, child, name_of))}")
        below_lines.append(f"{name} {' '.join(parts)}")
    print(f"layouts below {len(below_lines)} {sha(below_lines)}")
    return 0


sys.exit(main())
