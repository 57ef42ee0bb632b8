#!/usr/bin/env python3
"""Breaks the capacitance error of the global-route estimate down by the routed geometry."""

import argparse
import bisect
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

import parasitics

MIN_LENGTH_UM = 20.0
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

# A parallel wire of another net counts as a neighbour when its centre line lies within
# this many of the layer's smallest track steps; that takes in the first track on each side
# (M2's rows mix steps of 36 and 45 nm) and none further out.
NEIGHBOUR_REACH = 1.4


def read_routes(path):
    """Routed segments and via count of every net, the smallest track step of each layer, DBU."""
    segments = defaultdict(list)
    vias = Counter()
    steps = {}
    dbu = None
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                fields = stripped.split()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(fields[3])
                elif fields[:1] == ["TRACKS"] and len(fields) >= 9:
                    steps[fields[8]] = min(steps.get(fields[8], 1e9), float(fields[6]))
                elif stripped.startswith("NETS "):
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                net = parasitics.net_name(stripped.split()[1])
                continue
            tokens = stripped.split()
            if len(tokens) < 3 or tokens[0] not in ("+", "NEW"):
                continue
            if tokens[0] == "+" and tokens[1] not in ("ROUTED", "FIXED", "COVER"):
                continue
            layer = tokens[2] if tokens[0] == "+" else tokens[1]
            rest = stripped.split(layer, 1)[1]
            if "RECT" in rest or "VIRTUAL" in rest:
                continue
            points = POINT.findall(rest)
            after = rest.rsplit(")", 1)[-1].split()
            if after and after[0] != ";" and not after[0].startswith("+"):
                vias[net] += 1
            corners = []
            for x, y in points:
                previous = corners[-1] if corners else (None, None)
                corners.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
            for (ax, ay), (bx, by) in zip(corners, corners[1:]):
                segments[net].append((layer, ax, ay, bx, by))
    if dbu is None or not segments:
        raise ValueError(f"{path}: no units or no routed nets")
    return segments, vias, steps, dbu


def straight(segment):
    layer, ax, ay, bx, by = segment
    if ay == by and ax != bx:
        return (layer, "h"), ay, min(ax, bx), max(ax, bx)
    if ax == bx and ay != by:
        return (layer, "v"), ax, min(ay, by), max(ay, by)
    return None


def neighbour_occupancy(segments, steps, dbu):
    """Net to {layer: [routed um, um of adjacent track taken by other nets, counted per side / 2]}."""
    lines = defaultdict(lambda: defaultdict(list))
    for net, items in segments.items():
        for segment in items:
            found = straight(segment)
            if found:
                key, centre, low, high = found
                lines[key][centre].append((low, high, net))
    index = {}
    for key, tracks in lines.items():
        centres = sorted(tracks)
        spans = {}
        for centre in centres:
            ordered = sorted(tracks[centre])
            spans[centre] = (ordered, np.maximum.accumulate([span[1] for span in ordered]))
        index[key] = (centres, spans)

    def taken(track, low, high, net):
        ordered, ends = track
        total = 0.0
        for start, end, owner in ordered[int(np.searchsorted(ends, low, side="right")):]:
            if start >= high:
                break
            if owner != net and end > low:
                total += min(end, high) - max(start, low)
        return total

    result = defaultdict(lambda: defaultdict(lambda: [0.0, 0.0]))
    for net, items in segments.items():
        for segment in items:
            found = straight(segment)
            if not found:
                continue
            key, centre, low, high = found
            reach = NEIGHBOUR_REACH * steps.get(key[0], 36.0)
            centres, spans = index[key]
            sides = {-1: 0.0, 1: 0.0}
            for position in range(bisect.bisect_left(centres, centre - reach),
                                  bisect.bisect_right(centres, centre + reach)):
                other = centres[position]
                if other != centre:
                    side = -1 if other < centre else 1
                    sides[side] = max(sides[side], taken(spans[other], low, high, net))
            entry = result[net][key[0]]
            entry[0] += (high - low) / dbu
            entry[1] += (min(sides[-1], high - low) + min(sides[1], high - low)) / (2 * dbu)
    return result


def guide_congestion(path, pitches):
    """Net to {layer: mean use of the global-route cells along its guides, other nets only}.

    Use is the number of nets whose guides cover a cell on the layer over the tracks that
    cross the cell, the figure the global router itself has at hand.
    """
    guides = defaultdict(list)
    widths = Counter()
    with open(path) as handle:
        header = handle.readline().split()
        if header[:1] != ["dbu"]:
            raise ValueError(f"{path}: no dbu line")
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            if fields[1] in LAYERS:
                box = tuple(int(value) for value in fields[2:])
                guides[parasitics.net_name(fields[0])].append((fields[1], box))
                widths[min(box[2] - box[0], box[3] - box[1])] += 1
    if not guides:
        raise ValueError(f"{path}: no guides")
    cell = widths.most_common(1)[0][0]
    demand = {}
    for items in guides.values():
        for layer, (x0, y0, x1, y1) in items:
            grid = demand.setdefault(layer, defaultdict(int))
            for column in range(x0 // cell, max(x1 // cell, x0 // cell + 1)):
                for row in range(y0 // cell, max(y1 // cell, y0 // cell + 1)):
                    grid[(column, row)] += 1
    result = {}
    for net, items in guides.items():
        sums = defaultdict(lambda: [0.0, 0])
        for layer, (x0, y0, x1, y1) in items:
            capacity = cell / pitches[layer]
            grid = demand[layer]
            for column in range(x0 // cell, max(x1 // cell, x0 // cell + 1)):
                for row in range(y0 // cell, max(y1 // cell, y0 // cell + 1)):
                    sums[layer][0] += (grid[(column, row)] - 1) / capacity
                    sums[layer][1] += 1
        result[net] = {layer: total / count for layer, (total, count) in sums.items()}
    return result, cell


def load_level(name, folder, def_path, guides_path):
    folder = Path(folder)
    estimated = parasitics.read_spef(folder / "estimate" / "estimate.spef")
    extracted = parasitics.read_spef_coupling(folder / "extract" / "extract.spef")
    lengths = parasitics.read_routed_lengths(folder / "extract" / "routed_length.csv")
    probes = {layer: parasitics.read_spef(folder / "estimate" / f"probe_{layer}.spef") for layer in LAYERS
              if (folder / "estimate" / f"probe_{layer}.spef").exists()}
    segments, vias, steps, dbu = read_routes(def_path)
    occupancy = neighbour_occupancy(segments, steps, dbu)
    congestion, cell = guide_congestion(guides_path, steps)
    nets = [net for net in extracted if lengths.get(net, 0.0) > MIN_LENGTH_UM and net in estimated]
    if not nets:
        raise ValueError(f"{folder}: no long net with an estimate")
    level = {
        "name": name, "nets": nets, "cell_um": cell / dbu,
        "total": np.array([extracted[net][0] for net in nets]),
        "coupling": np.array([extracted[net][1] for net in nets]),
        "estimate": np.array([estimated[net][0] for net in nets]),
        "length": np.array([lengths[net] for net in nets]),
        "vias": np.array([float(vias.get(net, 0)) for net in nets]),
        "global": np.array([[probes[layer][net][0] if layer in probes and net in probes[layer] else 0.0
                             for layer in LAYERS] for net in nets]),
        "routed": np.array([[occupancy.get(net, {}).get(layer, (0.0, 0.0))[0] for layer in LAYERS] for net in nets]),
        "taken": np.array([[occupancy.get(net, {}).get(layer, (0.0, 0.0))[1] for layer in LAYERS] for net in nets]),
        "congestion": np.array([[congestion.get(net, {}).get(layer, 0.0) for layer in LAYERS] for net in nets]),
    }
    level["error"] = (level["estimate"] - level["total"]) / level["total"]
    level["occupancy"] = level["taken"].sum(axis=1) / np.maximum(level["routed"].sum(axis=1), 1e-9)
    return level


def within(errors):
    return float(np.mean(np.abs(errors) <= 0.10))


def bin_table(title, values, errors, edges, labels):
    lines = [f"  {title:<26} nets  within 10%  median  25th pct  75th pct"]
    for low, high, label in zip(edges, edges[1:], labels):
        mask = (values >= low) & (values < high)
        if not mask.any():
            continue
        chosen = errors[mask]
        lines.append(f"    {label:<22} {mask.sum():6d}   {within(chosen):7.1%}   {np.median(chosen):+6.1%}   "
                     f"{np.percentile(chosen, 25):+6.1%}   {np.percentile(chosen, 75):+6.1%}")
    return lines


def breakdown(level):
    errors = level["error"]
    routed = level["routed"].sum(axis=1)
    lines = [f"{level['name']}: {len(errors)} nets over {MIN_LENGTH_UM:g} um, {within(errors):.1%} within 10%, "
             f"median {np.median(errors):+.1%} (estimate minus extraction, over extraction)",
             f"  global-route length over routed length: median {np.median(level['global'].sum(axis=1) / routed):.3f}; "
             f"extracted fF per routed um: 5th pct {np.percentile(level['total'] / routed, 5):.3f}, "
             f"median {np.median(level['total'] / routed):.3f}, 95th pct {np.percentile(level['total'] / routed, 95):.3f}",
             f"  correlation of extracted fF per um with neighbour occupancy "
             f"{np.corrcoef(level['total'] / routed, level['occupancy'])[0, 1]:.2f}, with coupling share "
             f"{np.corrcoef(level['total'] / routed, level['coupling'] / level['total'])[0, 1]:.2f}", ""]
    dominant = np.argmax(level["global"], axis=1)
    lines += bin_table("layer (most global route)", dominant, errors, list(range(len(LAYERS) + 1)), LAYERS)
    lines += bin_table("routed length (um)", level["length"], errors, [20, 40, 80, 160, 1e9],
                       ["20-40", "40-80", "80-160", "160 and more"])
    lines += bin_table("coupling share", level["coupling"] / level["total"], errors, [0, 0.3, 0.4, 0.5, 0.6, 1.01],
                       ["under 30%", "30-40%", "40-50%", "50-60%", "60% and more"])
    lines += bin_table("neighbour occupancy", level["occupancy"], errors, [0, 0.2, 0.4, 0.6, 0.8, 1.01],
                       ["under 20%", "20-40%", "40-60%", "60-80%", "80% and more"])
    lines += bin_table("vias per 10 um", 10 * level["vias"] / level["length"], errors, [0, 2, 3, 5, 1e9],
                       ["under 2", "2-3", "3-5", "5 and more"])
    lines += bin_table("global over routed length", level["global"].sum(axis=1) / routed, errors,
                       [0, 0.9, 1.1, 1.25, 1e9], ["under 0.9", "0.9-1.1", "1.1-1.25", "1.25 and more"])

    # What one value a layer can follow: the spread on nets routed mostly on one layer
    lines += ["", "  nets with 80% of their routed wire on one layer: fF per um, and a line in the occupancy",
              "    layer   nets   5th pct  median  95th pct   at 0%    at 100%"]
    for position, layer in enumerate(LAYERS):
        share = level["routed"][:, position] / np.maximum(routed, 1e-9)
        mask = share >= 0.8
        if mask.sum() < 20:
            continue
        per_um = level["total"][mask] / routed[mask]
        slope, offset = np.polyfit(level["occupancy"][mask], per_um, 1)
        lines.append(f"    {layer:<6} {mask.sum():5d}    {np.percentile(per_um, 5):.3f}   {np.median(per_um):.3f}    "
                     f"{np.percentile(per_um, 95):.3f}    {offset:.3f}    {offset + slope:.3f}")
    return lines


def relative_fit(columns, target):
    weights = 1.0 / target
    used = columns.sum(axis=0) > 0
    solution, *_ = np.linalg.lstsq(columns[:, used] * weights[:, None], np.ones(len(target)), rcond=None)
    return columns[:, used] @ solution


MODELS = (
    ("one value a layer, global-route lengths (the table's form)", lambda level: level["global"]),
    ("one value a layer, routed lengths", lambda level: level["routed"]),
    ("a layer's value and its neighbour occupancy, routed", lambda level: np.hstack(
        [level["routed"], level["taken"], level["vias"][:, None]])),
    ("a layer's value and global-route congestion", lambda level: np.hstack(
        [level["global"], level["global"] * level["congestion"]])),
)


def fits(levels):
    names = [level["name"] for level in levels]
    lines = ["Least-squares fits of the relative error, share of nets within 10%",
             f"  {'model':<60} " + " ".join(f"{name + ' alone':>14}" for name in names)
             + "   " + " ".join(f"{name + ' joint':>14}" for name in names)]
    for title, columns in MODELS:
        alone = []
        for level in levels:
            fitted = relative_fit(columns(level), level["total"])
            alone.append(within((fitted - level["total"]) / level["total"]))
        stacked = np.vstack([columns(level) for level in levels])
        total = np.concatenate([level["total"] for level in levels])
        fitted = relative_fit(stacked, total)
        joint = []
        start = 0
        for level in levels:
            part = slice(start, start + len(level["total"]))
            joint.append(within((fitted[part] - total[part]) / total[part]))
            start += len(level["total"])
        lines.append(f"  {title:<60} " + " ".join(f"{value:14.1%}" for value in alone)
                     + "   " + " ".join(f"{value:14.1%}" for value in joint))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=4, required=True,
                        metavar=("NAME", "FOLDER", "ROUTED_DEF", "GUIDES"))
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        levels = [load_level(*entry) for entry in arguments.level]
    except (OSError, ValueError, KeyError) as error:
        print(f"rc_breakdown: {error}", file=sys.stderr)
        return 1
    lines = ["Capacitance error of the global-route estimate against extraction, by routed geometry", ""]
    for level, entry in zip(levels, arguments.level):
        lines += [f"{level['name']}: routed layout {entry[2]}; global-route cells of {level['cell_um']:.2f} um"]
    lines.append("")
    for level in levels:
        lines += breakdown(level) + [""]
    lines += fits(levels)
    text = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
