#!/usr/bin/env python3
"""Fits the per-layer wire RC table to extraction and writes tech/wire_rc.tcl."""

import argparse
import itertools
import sys
from pathlib import Path

import numpy as np

import parasitics

MIN_LENGTH_UM = 20.0
MIN_LAYER_SHARE = 0.01
MIN_MATCHED_SHARE = 0.98


class FitError(Exception):
    pass


def load_level(folder):
    folder = Path(folder)
    estimate = folder / "estimate"
    extract = folder / "extract"
    extracted = parasitics.read_spef(extract / "extract.spef")
    lengths = parasitics.read_routed_lengths(extract / "routed_length.csv")
    probes = {}
    for path in sorted(estimate.glob("probe_M*.spef")):
        probes[path.stem.removeprefix("probe_")] = parasitics.read_spef(path)
    vias = parasitics.read_spef(estimate / "probe_vias.spef")
    placement = parasitics.read_spef(estimate / "probe_placement.spef")
    clocks = set(parasitics.net_name(name) for name in (estimate / "clock_nets.txt").read_text().split())
    if not probes:
        raise FitError(f"{estimate}: no layer probes")

    # Every extracted net must have its estimate, or the files are of different layouts
    nets = [net for net in extracted if lengths.get(net, 0.0) > MIN_LENGTH_UM]
    matched = [net for net in nets if all(net in probe for probe in probes.values()) and net in vias]
    if not nets or len(matched) < MIN_MATCHED_SHARE * len(nets):
        raise FitError(f"{folder}: {len(matched)} of {len(nets)} extracted nets over {MIN_LENGTH_UM:g} um "
                       "have an estimate; the estimate and the extraction are not of one layout")
    return {"name": folder.name, "nets": matched, "extracted": extracted, "probes": probes, "vias": vias,
            "placement": placement, "clocks": clocks, "lengths": lengths}


def nonnegative_relative_fit(columns, target):
    """Least squares of the relative error, every coefficient 0 or more (all subsets tried)."""
    weights = 1.0 / target
    scaled = columns * weights[:, None]
    ones = target * weights
    best = None
    count = columns.shape[1]
    for size in range(count, 0, -1):
        for subset in itertools.combinations(range(count), size):
            solution, *_ = np.linalg.lstsq(scaled[:, subset], ones, rcond=None)
            if np.any(solution < 0):
                continue
            residual = float(np.sum((scaled[:, subset] @ solution - ones) ** 2))
            if best is None or residual < best[0]:
                full = np.zeros(count)
                full[list(subset)] = solution
                best = (residual, full)
    if best is None:
        raise FitError("no fit with coefficients of 0 or more")
    return best[1]


def relative_errors(estimated, extracted):
    return (estimated - extracted) / extracted


def summary(errors):
    magnitude = np.abs(errors)
    return {"nets": len(errors), "within_10": float(np.mean(magnitude <= 0.10)),
            "p95": float(np.percentile(magnitude, 95)), "worst": float(magnitude.max()),
            "median": float(np.median(errors))}


def fit(levels, table_layers, table_vias):
    rows = [(level, net) for level in levels for net in level["nets"]]
    layers = [layer for layer in table_layers if any(layer in level["probes"] for level in levels)]
    lengths = np.array([[level["probes"][layer][net][0] if layer in level["probes"] else 0.0
                         for layer in layers] for level, net in rows])
    capacitance = np.array([level["extracted"][net][0] for level, net in rows])
    # Extracted resistance holds the vias at the same values per cut as the estimate's
    resistance = np.array([level["extracted"][net][1] - level["vias"][net][1] for level, net in rows])

    # Layers with too little wire keep their values, which then count as fixed
    share = lengths.sum(axis=0) / lengths.sum()
    free = [index for index, layer in enumerate(layers) if share[index] >= MIN_LAYER_SHARE]
    fixed = [index for index in range(len(layers)) if index not in free]
    fixed_capacitance = lengths[:, fixed] @ np.array([table_layers[layers[index]][1] for index in fixed])
    fixed_resistance = lengths[:, fixed] @ np.array([table_layers[layers[index]][0] * 1e3 for index in fixed])
    if np.any(capacitance - fixed_capacitance <= 0):
        raise FitError("extracted capacitance at or below what the fixed layers give")
    usable = resistance - fixed_resistance > 0
    if usable.sum() < 0.9 * len(rows):
        raise FitError(f"only {usable.sum()} of {len(rows)} nets have extracted wire resistance above the vias")
    capacitance_fit = nonnegative_relative_fit(lengths[:, free], capacitance - fixed_capacitance)
    resistance_fit = nonnegative_relative_fit(lengths[usable][:, free],
                                              resistance[usable] - fixed_resistance[usable])

    fitted = dict(table_layers)
    for position, index in enumerate(free):
        layer = layers[index]
        if capacitance_fit[position] <= 0 or resistance_fit[position] <= 0:
            raise FitError(f"{layer}: the fit gives no positive value")
        fitted[layer] = (resistance_fit[position] / 1e3, capacitance_fit[position])

    # Unknown-layer wires before global route, from the placement estimate's Steiner lengths
    unknown = {}
    for kind, wanted in (("signal", False), ("clock", True)):
        picked = [(level, net) for level, net in rows if (net in level["clocks"]) == wanted and net in level["placement"]]
        if len(picked) < 20:
            unknown[kind] = None
            continue
        steiner = np.array([[level["placement"][net][0]] for level, net in picked])
        unknown[kind] = (
            nonnegative_relative_fit(steiner, np.array([level["extracted"][net][1] for level, net in picked]))[0] / 1e3,
            nonnegative_relative_fit(steiner, np.array([level["extracted"][net][0] for level, net in picked]))[0])

    before = lengths @ np.array([table_layers[layer][1] for layer in layers])
    after = lengths @ np.array([fitted[layer][1] for layer in layers])
    report = {"layers": layers, "free": [layers[index] for index in free], "share": dict(zip(layers, share)),
              "before": summary(relative_errors(before, capacitance)),
              "after": summary(relative_errors(after, capacitance)),
              "per_level": {}}
    for level in levels:
        mask = np.array([row[0] is level for row in rows])
        report["per_level"][level["name"]] = (summary(relative_errors(before[mask], capacitance[mask])),
                                              summary(relative_errors(after[mask], capacitance[mask])))
    return fitted, unknown, report


def table_text(fitted, vias, unknown, previous_text, levels, kept):
    signal = unknown["signal"] or parse_wire_rc(previous_text, "-signal")
    clock = unknown["clock"] or parse_wire_rc(previous_text, "-clock")
    lines = [
        "# Generated by tech/fit_wire_rc.py; do not edit. Rerun it through tech/correlation.mk.",
        "# Per-layer wire RC for estimates before extraction (resistance kohm/um, capacitance fF/um),",
        f"# fitted by least squares of the relative error to the extraction of {', '.join(levels)}",
        f"# over the nets longer than {MIN_LENGTH_UM:g} um. Vias keep the kit's values.",
    ]
    if kept:
        lines.append(f"# {', '.join(kept)} carry too little wire to fit and keep their previous values.")
    lines += [
        "",
        "# layer  resistance   capacitance",
        "set pme_layer_rc {",
    ]
    lines += [f"  {layer:<6} {values[0]:.5E}  {values[1]:.5E}" for layer, values in fitted.items()]
    lines += ["}", "", "# via  resistance (kohm per cut)", "set pme_via_rc {"]
    lines += [f"  {via:<6} {value:.2E}" for via, value in vias.items()]
    lines += [
        "}",
        "",
        "foreach {layer resistance capacitance} $pme_layer_rc {",
        "  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance",
        "}",
        "",
        "foreach {via resistance} $pme_via_rc {",
        "  set_layer_rc -via $via -resistance $resistance",
        "}",
        "",
        "# wires of unknown layer before global route, fitted on the placement estimate",
        f"set_wire_rc -signal -resistance {signal[0]:.5E} -capacitance {signal[1]:.5E}",
        f"set_wire_rc -clock -resistance {clock[0]:.5E} -capacitance {clock[1]:.5E}",
        "",
    ]
    return "\n".join(lines)


def parse_wire_rc(text, kind):
    for line in text.splitlines():
        fields = line.split()
        if fields[:2] == ["set_wire_rc", kind]:
            return float(fields[fields.index("-resistance") + 1]), float(fields[fields.index("-capacitance") + 1])
    raise FitError(f"no set_wire_rc {kind} line in the table")


def format_report(report, fitted, previous, unknown):
    lines = ["Wire RC fit to extraction", "",
             f"Nets longer than {MIN_LENGTH_UM:g} um; estimate from the global routes, extraction with the kit's rules.", "",
             "layer  share   R before   R after    C before   C after  (kohm/um, fF/um)"]
    for layer in report["layers"]:
        mark = "" if layer in report["free"] else "  (kept: too little wire)"
        lines.append(f"{layer:<6} {report['share'][layer]:5.1%}  {previous[layer][0]:.4e} {fitted[layer][0]:.4e}  "
                     f"{previous[layer][1]:.4e} {fitted[layer][1]:.4e}{mark}")
    for kind, values in unknown.items():
        if values:
            lines.append(f"unknown-layer {kind}: {values[0]:.4e} kohm/um, {values[1]:.4e} fF/um")
    lines += ["", "capacitance error   nets  within 10%   95th pct   worst   median"]
    for name, (before, after) in report["per_level"].items():
        for label, figures in (("before", before), ("after", after)):
            lines.append(f"{name:<8} {label:<7} {figures['nets']:6d}   {figures['within_10']:7.1%}    "
                         f"{figures['p95']:7.1%}  {figures['worst']:6.1%}  {figures['median']:+6.1%}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="correlation folders of the routed levels (build/rc/LEVEL)")
    parser.add_argument("--table", default="tech/wire_rc.tcl", help="table to read the vias from and to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        previous_layers, vias, previous_text = parasitics.read_table(arguments.table)
        levels = [load_level(folder) for folder in arguments.levels]
        fitted, unknown, report = fit(levels, previous_layers, vias)
        kept = [layer for layer in report["layers"] if layer not in report["free"]]
        text = table_text(fitted, vias, unknown, previous_text, [level["name"] for level in levels], kept)
    except (FitError, ValueError, OSError, KeyError) as error:
        print(f"fit_wire_rc: {error}", file=sys.stderr)
        return 1

    if text != previous_text:
        Path(arguments.table).write_text(text)
    output = format_report(report, fitted, previous_layers, unknown)
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(output)
    print(output, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
