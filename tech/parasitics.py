"""Per-net totals from SPEF files and the other tables of the correlation runs."""

import csv
import re
from pathlib import Path

CAPACITANCE_UNITS = {"PF": 1e3, "FF": 1.0}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def net_name(name):
    return name.replace("\\", "")


def read_spef(path):
    """Net name to (capacitance in fF, sum of resistances in ohm)."""
    capacitance_scale = 1e3
    resistance_scale = 1.0
    names = {}
    totals = {}
    net = None
    section = None
    resistance = 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                capacitance_scale = float(value) * CAPACITANCE_UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                resistance_scale = float(value) * RESISTANCE_UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                totals[net] = [float(fields[2]) * capacitance_scale, 0.0]
                section = None
                resistance = 0.0
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                if net is not None:
                    totals[net][1] = resistance * resistance_scale
                net = None
                section = None
            elif line.startswith("*"):
                if section == "names" and line[1].isdigit():
                    key, name = line.split(maxsplit=1)
                    names[key] = net_name(name.strip())
                elif section != "names":
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    resistance += float(fields[3])
    if not totals:
        raise ValueError(f"{path}: no *D_NET in the file")
    return {name: tuple(values) for name, values in totals.items()}


def read_routed_lengths(path):
    """Net name to its routed length in um, from the router's per-net report."""
    lengths = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) >= 3 and fields[0].endswith(":") and fields[0] != "tool":
                try:
                    lengths[net_name(fields[1])] = float(fields[2])
                except ValueError:
                    continue
    if not lengths:
        raise ValueError(f"{path}: no net lengths in the file")
    return lengths


def read_paths(path):
    with open(path, newline="") as table:
        return list(csv.DictReader(table, delimiter="\t"))


def read_slacks(path):
    """Endpoint to setup slack in ps."""
    slacks = {}
    with open(path) as table:
        next(table)
        for line in table:
            endpoint, slack = line.rstrip("\n").split("\t")
            slacks[net_name(endpoint)] = float(slack)
    return slacks


def read_table(path):
    """Layer and via values of a wire RC table: ({layer: (kohm/um, fF/um)}, {via: kohm}, text)."""
    text = Path(path).read_text()
    layers = {}
    vias = {}
    block = re.search(r"set pme_layer_rc \{(.*?)\}", text, re.S)
    for line in block[1].splitlines() if block else []:
        fields = line.split()
        if len(fields) == 3:
            layers[fields[0]] = (float(fields[1]), float(fields[2]))
    block = re.search(r"set pme_via_rc \{(.*?)\}", text, re.S)
    for line in block[1].splitlines() if block else []:
        fields = line.split()
        if len(fields) == 2:
            vias[fields[0]] = float(fields[1])
    if not layers or not vias:
        raise ValueError(f"{path}: no pme_layer_rc or pme_via_rc table")
    return layers, vias, text


def read_spef_coupling(path):
    """Net name to (total, coupling) capacitance in fF; coupling is the part to other nets."""
    scale = 1e3
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * CAPACITANCE_UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                totals[net] = [float(fields[2]) * scale, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*"):
                if section == "names" and line[1:2].isdigit():
                    key, name = line.split(maxsplit=1)
                    names[key] = net_name(name.strip())
                elif section != "names":
                    section = None
            elif section == "cap" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3]) * scale
    if not totals:
        raise ValueError(f"{path}: no *D_NET in the file")
    return {name: tuple(values) for name, values in totals.items()}
