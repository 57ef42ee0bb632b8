# Routed DEF to GDS, with the layouts of the cells, SRAMs and partitions merged in

import re
import sys

import pya

# Pin shapes of ports: the DEF reader puts them on the pin datatype only, so the metal
# under a port would be missing wherever no wire covers the whole pin
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METAL_LAYERS = {19, 20, 30, 40, 50, 60, 70, 80, 90}


def words(text):
    return text.split() if text else []


def read_def(tech_file, lef_files, def_file):
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    # LEF files by absolute path: the technology file's own paths count from the DEF's folder
    options.lefdef_config.lef_files = lef_files
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


def std_cell_names(gds_files):
    names = set()
    for path in gds_files:
        library = pya.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())
    return names


def main():
    errors = 0
    lef_files = words(lef_files_arg)
    gds_files = words(gds_files_arg)
    blocks = words(block_gds)
    layout = read_def(tech_file, lef_files, def_file)
    top = layout.cell(design)
    if top is None:
        print(f"[ERROR] no cell {design} in {def_file}")
        return 1

    # Abstracts from LEF are emptied; the vias that the DEF reader builds stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Kit cells
    for path in gds_files:
        layout.read(path)

    # Partitions: every cell of their own but the kit's is renamed, so that vias of one
    # name in two DEFs stay apart. The partition's copy replaces its empty abstract, and
    # its kit cells replace theirs with the same layout.
    kit = std_cell_names(gds_files)
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for path in blocks:
        block = pya.Layout()
        block.read(path)
        block_top = block.top_cell()
        if layout.cell(block_top.name) is None:
            print(f"[ERROR] {block_top.name} from {path} is not placed in {design}")
            errors += 1
            continue
        for cell in block.each_cell():
            if cell.cell_index() != block_top.cell_index() and cell.name not in kit:
                cell.name = f"{block_top.name}_{cell.name}"
        renamed = f"{out_file}.{block_top.name}.gds"
        block.write(renamed)
        layout.read(renamed, options)
        print(f"[INFO] merged {block_top.name} from {path}")

    # Only the design's own tree is written
    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(design)
    result_top.copy_tree(top)

    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and cell.cell_index() != result_top.cell_index():
            if allowed is not None and allowed.match(cell.name):
                print(f"[INFO] {cell.name} has no layout and stands as its LEF pins (allowed)")
            else:
                print(f"[ERROR] {cell.name} has no layout")
                errors += 1
        elif cell.name != design and cell.parent_cells() == 0:
            print(f"[ERROR] {cell.name} is not placed")
            errors += 1

    # Port pins on the drawn datatype too
    copied = 0
    for index in list(result.layer_indexes()):
        info = result.get_info(index)
        if info.datatype == PIN_DATATYPE and info.layer in METAL_LAYERS:
            drawn = result.layer(info.layer, DRAWN_DATATYPE)
            shapes = result_top.shapes(index)
            result_top.shapes(drawn).insert(shapes)
            copied += shapes.size()
    print(f"[INFO] {copied} port pin shapes copied to the drawn datatype")

    result.write(out_file)
    print(f"[INFO] wrote {out_file} with {errors} errors")
    return errors


sys.exit(1 if main() else 0)
