#!/usr/bin/env python3
"""Technology set-up for ASAP7, generated from the installed platform at run time.

Run as: python3 tech/setup.py [--platform DIR] [--out build/tech]
"""

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import sys

# Threshold voltages, the first gives flops, clock buffers, tie, tap and fill
VTS = ["LVT", "RVT", "SLVT"]

# Corners: platform prefix, expected library conditions, ORFS corner name
CORNERS = [
    ("SS", "WC", 0.63, 100.0, "slow"),
    ("TT", "TC", 0.70, 25.0, "typ"),
    ("FF", "BC", 0.77, 0.0, "fast"),
]

# SRAM macros of the design; the kit ships one typical view each
MACROS = ["fakeram_256x128", "fakeram7_64x256"]
MACRO_VIEW = (0.70, 25.0)

# Project additions to the platform's don't-use list
DONT_USE_ADDED = [
    ("DFFHQx4_ASAP7_75t_*",
     "synthesis maps flops to it, and it has no scan twin (SDFH* has QN only), "
     "so the scan swap after floorplan could not replace it"),
    ("DFFASRHQNx1_ASAP7_75t_*",
     "asynchronous set and reset; only the reset synchronisers instantiate it, "
     "and no scan flop has an asynchronous reset"),
]

# Flops and latches come in the first Vt alone
FLOP_VT_REASON = ("flops and latches take the first Vt alone, so that clock-to-output and hold are alike "
                  "across the design and the scan swap keeps one Vt")

# Reasons for the platform's own don't-use patterns
PLATFORM_REASONS = {
    "*x1p*_ASAP7*": "fractional drive, barred by the platform to ease routing congestion and pin access",
    "*xp*_ASAP7*": "fractional drive, barred by the platform to ease routing congestion and pin access",
    "SDF*": "scan flops are swapped in by the scan script after floorplan, never chosen by synthesis or repair",
    "ICG*": "clock gates come only from the clock-gate wrapper in the RTL, never inferred",
}

# Delay cells freed from the platform's *xp* bar for hold repair only
HOLD_BUFFERS = [
    ("HB1xp67_ASAP7_75t_R", "about one delay cell per short SRAM input meets the SRAMs' 50 ps hold at FF"),
    ("HB2xp67_ASAP7_75t_R", "longer delay per area than a chain of HB1 where the hold miss is larger"),
    ("HB3xp67_ASAP7_75t_R", "longer delay per area than a chain of HB1 where the hold miss is larger"),
    ("HB4xp67_ASAP7_75t_R", "longest delay cell, for the largest hold misses"),
]
HOLD_REASON = ("the platform bars every *xp* cell to ease pin access, which also bars the delay cells; "
               "only RVT ones are freed, as they give more delay per cell and leak less than LVT or SLVT, "
               "and synthesis still may not use them")

# Clock tree buffers and inverters, first Vt only
CLOCK_BUFFERS = [
    ("BUFx4_ASAP7_75t_L", "small leaf buffer for clusters near their sinks"),
    ("BUFx6f_ASAP7_75t_L", "leaf buffer with balanced rise and fall"),
    ("BUFx8_ASAP7_75t_L", "leaf and branch buffer"),
    ("BUFx12_ASAP7_75t_L", "branch buffer for long M5 wires"),
    ("BUFx12f_ASAP7_75t_L", "branch buffer with balanced rise and fall"),
    ("BUFx16f_ASAP7_75t_L", "trunk buffer"),
    ("BUFx24_ASAP7_75t_L", "root and trunk buffer across a partition or the band"),
]
CLOCK_INVERTERS = [
    ("INVx2_ASAP7_75t_L", "clones of clock inverters next to their sinks"),
    ("INVx4_ASAP7_75t_L", "clones of clock inverters next to their sinks"),
    ("INVx8_ASAP7_75t_L", "clock inverter driving a branch"),
    ("INVx13_ASAP7_75t_L", "clock inverter driving a trunk"),
]

TIE_CELLS = [
    ("TIEHIx1_ASAP7_75t_L H", "constant one, first Vt"),
    ("TIELOx1_ASAP7_75t_L L", "constant zero, first Vt"),
]
TAP_CELLS = [
    ("TAPCELL_ASAP7_75t_L", "well tap and end cap of the first Vt, placed every 25 um as the platform does"),
]
FILL_REASON = "the platform's fill list, all three Vt, so that gaps next to cells of any Vt can be filled"


def parse_config(path):
    """Variables of the platform's config.mk, with continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    variables = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*(\+?=|\?=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = value.split("#")[0].strip()
        if operator == "+=" and name in variables:
            variables[name] += " " + value
        elif operator != "?=" or name not in variables:
            variables[name] = value
    return variables


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def library_header(path):
    """Nominal voltage and temperature and the cell names of a Liberty file."""
    voltage = None
    temperature = None
    cells = []
    with open_text(path) as handle:
        for line in handle:
            if voltage is None:
                match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
                if match:
                    voltage = float(match.group(1))
            if temperature is None:
                match = re.match(r"\s*nom_temperature\s*:\s*([-\d.]+)", line)
                if match:
                    temperature = float(match.group(1))
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cells.append(match.group(1))
    return voltage, temperature, cells


def unzip(source, target):
    with open_text(source) as reader, open(target, "w") as writer:
        shutil.copyfileobj(reader, writer)


def expand(patterns, names):
    found = []
    for pattern in patterns:
        matched = sorted(name for name in names if fnmatch.fnmatchcase(name, pattern))
        if not matched:
            sys.exit(f"tech: {pattern} matches no cell of the kit")
        found.extend(name for name in matched if name not in found)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7"))
    parser.add_argument("--out", default="build/tech")
    arguments = parser.parse_args()
    platform = os.path.abspath(arguments.platform)
    out = os.path.abspath(arguments.out)
    config = parse_config(os.path.join(platform, "config.mk"))
    library_dir = os.path.join(platform, "lib", "NLDM")

    # corner library sets
    corner_files = {}
    all_cells = set()
    for kit_corner, prefix, voltage, temperature, name in CORNERS:
        folder = os.path.join(out, "lib", kit_corner)
        os.makedirs(folder, exist_ok=True)
        templates = config[f"{prefix}_NLDM_LIB_FILES_T"].split()
        files = []
        for vt in VTS:
            tag = vt[:-2]
            for template in templates:
                source = template.replace("$(LIB_DIR)", library_dir).replace("PLACEHOLDER", tag)
                read_voltage, read_temperature, cells = library_header(source)
                if (read_voltage, read_temperature) != (voltage, temperature):
                    sys.exit(f"tech: {source} is at {read_voltage} V, {read_temperature} C, not the {kit_corner} corner")
                target = os.path.join(folder, os.path.basename(source).removesuffix(".gz"))
                unzip(source, target)
                files.append(target)
                all_cells.update(cells)
        for macro in MACROS:
            source = os.path.join(library_dir, macro + ".lib")
            read_voltage, read_temperature, cells = library_header(source)
            if (read_voltage, read_temperature) != MACRO_VIEW or cells != [macro]:
                sys.exit(f"tech: {source} is not the typical view of {macro}")
            target = os.path.join(folder, macro + ".lib")
            unzip(source, target)
            files.append(target)
        corner_files[name] = files

    # don't-use: the platform's list, less the delay cells, plus the project's additions
    platform_patterns = config["DONT_USE_CELLS"].split()
    hold_cells = [cell for cell, _ in HOLD_BUFFERS]
    dont_use = []
    reasons = {}
    for cell in expand(platform_patterns, all_cells):
        if cell in hold_cells:
            continue
        dont_use.append(cell)
        pattern = next(p for p in platform_patterns if fnmatch.fnmatchcase(cell, p))
        reasons[cell] = f"platform list ({pattern}): {PLATFORM_REASONS.get(pattern, 'barred by the platform')}"
    flop_vt = [(f"{kind}*_ASAP7_75t_{vt[:-2]}", FLOP_VT_REASON)
               for vt in VTS[1:] for kind in ("DFFHQN", "DFFLQN", "DHL", "DLL")]
    for pattern, reason in DONT_USE_ADDED + flop_vt:
        for cell in expand([pattern], all_cells):
            if cell not in dont_use:
                dont_use.append(cell)
                reasons[cell] = reason

    # every listed cell must be in the kit
    listed = hold_cells + [cell for cell, _ in CLOCK_BUFFERS + CLOCK_INVERTERS]
    listed += [cell.split()[0] for cell, _ in TIE_CELLS]
    for cell in listed:
        if cell not in all_cells:
            sys.exit(f"tech: {cell} is not in the kit's libraries")
        if cell in dont_use and cell not in hold_cells:
            sys.exit(f"tech: {cell} is listed for use and also barred")
    lef_text = ""
    for lef in [f"asap7sc7p5t_28_{vt[:-2]}_1x_220121a.lef" for vt in VTS]:
        lef_text += open(os.path.join(platform, "lef", lef)).read()
    fill_cells = [f"{base}{vt[:-2]}" for vt in VTS for base in config["FILL_CELLS_T"].split()]
    for cell in fill_cells + [cell for cell, _ in TAP_CELLS]:
        if f"MACRO {cell}\n" not in lef_text:
            sys.exit(f"tech: {cell} is not in the kit's LEF")
    macro_lefs = [os.path.join(platform, "lef", macro + ".lef") for macro in MACROS]
    for lef in macro_lefs:
        if not os.path.exists(lef):
            sys.exit(f"tech: {lef} is missing")

    # make variables for the flow
    header = f"# Generated by tech/setup.py from {platform}; do not edit.\n"
    with open(os.path.join(out, "tech.mk"), "w") as handle:
        handle.write(header)
        handle.write(f"export ASAP7_USE_VT = {' '.join(VTS)}\n")
        for name, files in corner_files.items():
            handle.write(f"export {name.upper()}_LIB_FILES = {' '.join(files)}\n")
        handle.write(f"export PME_SRAM_LEFS = {' '.join(macro_lefs)}\n")
        handle.write(f"PME_DONT_USE_CELLS = {' '.join(dont_use)}\n")
        handle.write(f"PME_HOLD_BUFFERS = {' '.join(hold_cells)}\n")
        handle.write(f"PME_CLOCK_BUFFERS = {' '.join(cell for cell, _ in CLOCK_BUFFERS)}\n")
        handle.write(f"PME_CLOCK_INVERTERS = {' '.join(cell for cell, _ in CLOCK_INVERTERS)}\n")
        handle.write(f"PME_TIEHI = {TIE_CELLS[0][0]}\n")
        handle.write(f"PME_TIELO = {TIE_CELLS[1][0]}\n")
        handle.write(f"PME_TAP_CELL = {TAP_CELLS[0][0]}\n")
        handle.write(f"PME_FILL_CELLS = {' '.join(fill_cells)}\n")

    # Tcl variables for the stage scripts
    with open(os.path.join(out, "tech.tcl"), "w") as handle:
        handle.write(header)
        for name, files in corner_files.items():
            handle.write(f"set pme_lib_files({name}) {{{' '.join(files)}}}\n")
        handle.write(f"set pme_dont_use {{{' '.join(dont_use)}}}\n")
        handle.write(f"set pme_hold_buffers {{{' '.join(hold_cells)}}}\n")
        handle.write(f"set pme_clock_buffers {{{' '.join(cell for cell, _ in CLOCK_BUFFERS)}}}\n")
        handle.write(f"set pme_clock_inverters {{{' '.join(cell for cell, _ in CLOCK_INVERTERS)}}}\n")
        handle.write(f"set pme_tap_cell {TAP_CELLS[0][0]}\n")
        handle.write(f"set pme_fill_cells {{{' '.join(fill_cells)}}}\n")
        handle.write(f"set pme_sram_lefs {{{' '.join(macro_lefs)}}}\n")

    # every list with the reason of each entry
    with open(os.path.join(out, "cells.txt"), "w") as handle:
        handle.write(header)
        for name, files in corner_files.items():
            handle.write(f"\n[{name} libraries]\n")
            for path in files:
                note = "typical view only, derated 10% in the constraints" if os.path.basename(path)[:-4] in MACROS else ""
                handle.write(f"{os.path.basename(path)}\t{note}\n")
        handle.write("\n[dont_use]\n")
        for cell in dont_use:
            handle.write(f"{cell}\t{reasons[cell]}\n")
        handle.write(f"\n[hold_buffers]\t{HOLD_REASON}\n")
        for cell, reason in HOLD_BUFFERS:
            handle.write(f"{cell}\t{reason}\n")
        handle.write("\n[clock_cells]\n")
        for cell, reason in CLOCK_BUFFERS + CLOCK_INVERTERS:
            handle.write(f"{cell}\t{reason}\n")
        handle.write("\n[tie]\n")
        for cell, reason in TIE_CELLS:
            handle.write(f"{cell}\t{reason}\n")
        handle.write("\n[tap]\n")
        for cell, reason in TAP_CELLS:
            handle.write(f"{cell}\t{reason}\n")
        handle.write(f"\n[fill]\t{FILL_REASON}\n")
        for cell in fill_cells:
            handle.write(f"{cell}\n")

    print(f"tech: {len(all_cells)} cells, {len(dont_use)} barred, "
          f"{sum(len(files) for files in corner_files.values())} libraries in {out}")


if __name__ == "__main__":
    main()
