#!/usr/bin/env python3
"""Holds the global-route estimate of each routed level to its extraction."""

import argparse
import sys
from pathlib import Path

import numpy as np

import parasitics

# Of the nets over 20 um, 95% within 10% of extracted capacitance; each of the 200 worst
# global-route setup paths within 5% of its extracted delay
MIN_LENGTH_UM = 20.0
NET_ERROR = 0.10
NET_SHARE = 0.95
PATH_ERROR = 0.05
PATH_COUNT = 200


def check_level(folder, table_text):
    folder = Path(folder)
    failures = []
    lines = [f"{folder.name}"]
    used = (folder / "estimate" / "wire_rc.tcl").read_text()
    if used != table_text:
        failures.append(f"{folder.name}: the estimate was made with another wire RC table; run it again")

    estimated = parasitics.read_spef(folder / "estimate" / "estimate.spef")
    extracted = parasitics.read_spef(folder / "extract" / "extract.spef")
    lengths = parasitics.read_routed_lengths(folder / "extract" / "routed_length.csv")
    nets = [net for net in extracted if lengths.get(net, 0.0) > MIN_LENGTH_UM]
    missing = [net for net in nets if net not in estimated]
    if missing or not nets:
        failures.append(f"{folder.name}: {len(missing)} of {len(nets)} long nets have no estimate")
        nets = [net for net in nets if net in estimated]
    errors = np.array([(estimated[net][0] - extracted[net][0]) / extracted[net][0] for net in nets])
    magnitude = np.abs(errors)
    share = float(np.mean(magnitude <= NET_ERROR)) if len(nets) else 0.0
    lines.append(f"  nets over {MIN_LENGTH_UM:g} um: {len(nets)}; capacitance within {NET_ERROR:.0%}: {share:.1%} "
                 f"(bar {NET_SHARE:.0%}); 95th percentile {np.percentile(magnitude, 95):.1%}; "
                 f"worst {magnitude.max():.1%}; median {np.median(errors):+.1%}")
    if share < NET_SHARE:
        failures.append(f"{folder.name}: {share:.1%} of long nets within {NET_ERROR:.0%} of extracted capacitance")
    order = np.argsort(-magnitude)[:5]
    for index in order:
        net = nets[index]
        lines.append(f"    {net}: {lengths[net]:.1f} um, estimated {estimated[net][0]:.2f} fF, "
                     f"extracted {extracted[net][0]:.2f} fF")

    paths = parasitics.read_paths(folder / "extract" / "paths.tsv")
    timed = [row for row in paths if row["matched_by"] != "none"]
    if len(paths) < PATH_COUNT or len(timed) < len(paths):
        failures.append(f"{folder.name}: {len(timed)} of {len(paths)} worst paths timed on extraction, "
                        f"{PATH_COUNT} wanted")
    delay_errors = np.array([(float(row["estimated_delay_ps"]) - float(row["extracted_delay_ps"]))
                             / float(row["extracted_delay_ps"]) for row in timed])
    arrival_errors = np.array([(float(row["estimated_arrival_ps"]) - float(row["extracted_arrival_ps"]))
                               / float(row["extracted_arrival_ps"]) for row in timed])
    slack_shift = np.array([float(row["estimated_slack_ps"]) - float(row["extracted_slack_ps"]) for row in timed])
    outside = int(np.sum(np.abs(delay_errors) > PATH_ERROR))
    lines.append(f"  worst {len(timed)} paths: delay error worst {np.abs(delay_errors).max():.1%}, "
                 f"mean {delay_errors.mean():+.1%}, {outside} over {PATH_ERROR:.0%} (bar 0); "
                 f"arrival error worst {np.abs(arrival_errors).max():.1%}; "
                 f"slack estimated minus extracted {slack_shift.min():+.1f} to {slack_shift.max():+.1f} ps; "
                 f"{sum(row['matched_by'] == 'through' for row in timed)} timed through their pins")
    if outside:
        failures.append(f"{folder.name}: {outside} of the worst paths off their extracted delay by over {PATH_ERROR:.0%}")
    for index in np.argsort(-np.abs(delay_errors))[:3]:
        row = timed[index]
        lines.append(f"    {row['startpoint']} -> {row['endpoint']}: {float(row['estimated_delay_ps']):.1f} ps "
                     f"estimated, {float(row['extracted_delay_ps']):.1f} ps extracted")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("levels", nargs="+", help="correlation folders of the routed levels (build/rc/LEVEL)")
    parser.add_argument("--table", default="tech/wire_rc.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    table_text = Path(arguments.table).read_text()
    lines = [f"Correlation of global-route estimates with extraction, table {arguments.table}", ""]
    failures = []
    for folder in arguments.levels:
        try:
            level_lines, level_failures = check_level(folder, table_text)
        except (OSError, ValueError, KeyError, StopIteration) as error:
            level_lines, level_failures = [Path(folder).name], [f"{Path(folder).name}: cannot be checked: {error}"]
        lines += level_lines + [""]
        failures += level_failures
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS both bars on every level"]
    text = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
