#!/usr/bin/env python3
"""Cell count, area, threshold flavours and worst paths of a gatesyn run."""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class ReportError(Exception):
    pass


def read_results(folder):
    values = {}
    for line in (folder / "results.txt").read_text().splitlines():
        match = re.fullmatch(r"(cells|registers|area|worst slack) (\S+)", line.strip())
        if match:
            values[match.group(1)] = match.group(2)
    missing = {"cells", "registers", "area", "worst slack"} - values.keys()
    if missing:
        raise ReportError(f"{folder}/results.txt lacks {', '.join(sorted(missing))}")
    return values


def read_cells(folder):
    """Counts and areas by flavour, macros and black boxes from report_cell_usage -flat."""
    lines = (folder / "cells.txt").read_text().splitlines()
    total = None
    groups = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            total = (int(fields[0]), float(fields[1]))
            continue
        if len(fields) != 3 or not fields[0].isdigit() or fields[1] == "-":
            continue
        count, area, cell = int(fields[0]), float(fields[1]), fields[2]
        match = re.fullmatch(r".+_ASAP7_75t_(R|L|SL)", cell)
        if match:
            group = FLAVOURS[match.group(1)]
        elif cell.startswith("fakeram"):
            group = "macro"
        else:
            group = "block"
        old_count, old_area = groups.get(group, (0, 0.0))
        groups[group] = (old_count + count, old_area + area)
    if total is None:
        raise ReportError(f"{folder}/cells.txt has no total line")
    listed = sum(count for count, _ in groups.values())
    if listed != total[0]:
        raise ReportError(f"{folder}/cells.txt lists {listed} cells against a total of {total[0]}")
    return total, groups


def read_paths(folder, count):
    paths = []
    pattern = re.compile(r"Endpoint (\S+), slack (\S+), from (\S+)")
    for line in (folder / "paths_end.txt").read_text().splitlines():
        match = pattern.fullmatch(line.strip())
        if match:
            paths.append((match.group(3), match.group(1), float(match.group(2))))
    if not paths:
        raise ReportError(f"{folder}/paths_end.txt has no endpoint")
    return paths[:count]


def read_estimate(folder):
    """Slack of the layout estimate, from the note FLOW-040 of the log."""
    for line in (folder / "synth.log").read_text().splitlines():
        if "[FLOW-040]" not in line:
            continue
        met = re.search(r"is met with (\d+) ps to spare", line)
        if met:
            return float(met.group(1))
        missed = re.search(r"is missed by (\d+) ps", line)
        if missed:
            return -float(missed.group(1))
        raise ReportError(f"{folder}/synth.log: FLOW-040 gives no slack")
    raise ReportError(f"{folder}/synth.log has no FLOW-040 note")


def mac_columns(folder):
    sources = (folder / "sources.f").read_text().split()
    for source in sources:
        if source.endswith("mdet_pkg.sv"):
            match = re.search(r"MAC_COLUMNS\s*=\s*(\d+)", Path(source).read_text())
            if match:
                return int(match.group(1))
    raise ReportError(f"no MAC_COLUMNS in the package of {folder}/sources.f")


def summarize(folder):
    results = read_results(folder)
    (cells, area), groups = read_cells(folder)
    standard = sum(groups.get(name, (0, 0.0))[0] for name in FLAVOURS.values())
    standard_area = sum(groups.get(name, (0, 0.0))[1] for name in FLAVOURS.values())
    if standard == 0:
        raise ReportError(f"{folder}/cells.txt has no standard cell")
    shares = {name: 100.0 * groups.get(name, (0, 0.0))[0] / standard for name in FLAVOURS.values()}
    return {
        "columns": mac_columns(folder),
        "cells": cells,
        "standard": standard,
        "standard_area": standard_area,
        "area": area,
        "registers": int(results["registers"]),
        "slack": results["worst slack"],
        "estimate": read_estimate(folder),
        "shares": shares,
        "groups": groups,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path)
    parser.add_argument("--table", action="store_true", help="one line for each folder")
    parser.add_argument("--limit-slvt", type=float, help="fail above this SLVT share in percent")
    parser.add_argument("--paths", type=int, default=10)
    arguments = parser.parse_args()

    try:
        summaries = [(folder, summarize(folder)) for folder in arguments.folders]
        if arguments.table:
            print(f"{'MAC_COLUMNS':>11} {'cells':>8} {'std cells':>9} {'registers':>9} "
                  f"{'area um2':>9} {'SLVT %':>6} {'estimate ps':>11} {'paths ps':>9}")
            for _, summary in summaries:
                print(f"{summary['columns']:>11} {summary['cells']:>8} {summary['standard']:>9} "
                      f"{summary['registers']:>9} {summary['area']:>9.1f} "
                      f"{summary['shares']['SLVT']:>6.1f} {summary['estimate']:>11.0f} "
                      f"{float(summary['slack']):>9.1f}")
        else:
            for folder, summary in summaries:
                print(f"{folder}: MAC_COLUMNS {summary['columns']}")
                print(f"  cells {summary['cells']} ({summary['standard']} standard cells, "
                      f"{summary['registers']} registers)")
                print(f"  area {summary['area']:.1f} um2 ({summary['standard_area']:.1f} in standard cells)")
                for name in FLAVOURS.values():
                    count, group_area = summary["groups"].get(name, (0, 0.0))
                    print(f"  {name:<5} {count:>7} cells {group_area:>9.1f} um2 {summary['shares'][name]:>5.1f}%")
                for name in ("macro", "block"):
                    if name in summary["groups"]:
                        count, group_area = summary["groups"][name]
                        print(f"  {name:<5} {count:>7} cells {group_area:>9.1f} um2")
                print(f"  slack {summary['estimate']:.0f} ps by the layout estimate (FLOW-040)")
                print(f"  worst slack {summary['slack']} ps (SS, ideal clocks, wires by fan-out)")
                for start, end, slack in read_paths(folder, arguments.paths):
                    print(f"    {slack:9.1f}  {start} -> {end}")
    except (OSError, ReportError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    if arguments.limit_slvt is not None:
        over = [(folder, summary["shares"]["SLVT"]) for folder, summary in summaries
                if summary["shares"]["SLVT"] > arguments.limit_slvt]
        for folder, share in over:
            print(f"error: {folder}: SLVT is {share:.1f}% of the standard cells, "
                  f"above {arguments.limit_slvt:g}%", file=sys.stderr)
        if over:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
