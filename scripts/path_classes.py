#!/usr/bin/env python3
"""Group the worst setup paths of a level by class: the launching and the
capturing unit, with ports, partition pins and memory macros named as such.

Reads the JSON path report that scripts/path_classes.tcl (a placed or routed
level) or scripts/flat_timing.tcl (the flat design) writes, and prints an
RST table of each class's worst path: slack, logic levels, data arrival,
the shares of cell and wire delay, the clock skew and the cells' threshold
flavours. A report that cannot be read, or holds no path, fails."""

import argparse
import json
import re
import sys
from collections import defaultdict

MACROS = ("fakeram_", "fakeregfile_")
PARTITION = "srs_part"
FLAVOURS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))


class CannotRun(Exception):
    pass


def flavour(cell):
    """Threshold flavour of a kit cell from its name's suffix, else None."""
    for suffix, name in FLAVOURS:
        if cell.endswith("ASAP7_75t" + suffix):
            return name
    return None


def unit_of(point, depth):
    """Class name of a path's start or end point."""
    pin = point["pin"]
    instance = point.get("instance", "")
    cell = point.get("cell", "")
    if not instance:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    if cell == PARTITION:
        return "partition pins"
    # Flat, a partition's cells stand under its instance, behind a slash
    prefix = ""
    if "/" in instance:
        block, instance = instance.rsplit("/", 1)
        prefix = block + "/"
    names = [re.sub(r"\[\d+\]", "[*]", part) for part in instance.split(".")[:-1]]
    units = [name for name in names if name.startswith("u_")]
    unit = prefix + (".".join(units[:depth]) if units else "(top)")
    if cell.startswith(MACROS):
        unit += " macro"
    return unit


def summary(check):
    """Figures of one path from its points, in ps."""
    points = check["source_path"]
    cells = 0
    cell_delay = 0.0
    wire_delay = 0.0
    flavours = defaultdict(int)
    previous = None
    for point in points:
        arrival = point["arrival"]
        if previous is not None:
            step = arrival - previous
            # A point that starts a net drives it: the step to it is the cell's
            # own delay; a point on the net's far end takes the wire's
            if "capacitance" in point:
                cell_delay += step
                cells += 1
                kind = flavour(point.get("cell", ""))
                if kind:
                    flavours[kind] += 1
            else:
                wire_delay += step
        previous = arrival
    source_clock = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    target_clock = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    launch = points[0]["arrival"] - source_clock if points else 0.0
    return {
        "slack": check["slack"] * 1e12,
        "arrival": check["data_arrival_time"] * 1e12,
        "levels": cells,
        "launch": launch * 1e12,
        "cells": cell_delay * 1e12,
        "wires": wire_delay * 1e12,
        "skew": (target_clock - source_clock) * 1e12,
        "flavours": "/".join(f"{flavours[name]}" for _, name in FLAVOURS),
    }


def read_checks(path):
    try:
        with open(path) as handle:
            text = handle.read()
        # The timer may print a message of its own ahead of the report
        start = text.find("{")
        lead = text[:start] if start >= 0 else text
        if any(line.strip() and not line.startswith("[INFO") for line in lead.splitlines()):
            raise CannotRun(f"{path} starts with lines that are no report: {lead.strip()[:120]}")
        report = json.loads(text[start:] if start >= 0 else text)
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    checks = report.get("checks") if isinstance(report, dict) else None
    if not checks:
        raise CannotRun(f"{path} holds no path")
    for check in checks:
        for key in ("startpoint", "endpoint", "slack", "source_path", "data_arrival_time"):
            if key not in check:
                raise CannotRun(f"{path}: a path has no {key}")
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="JSON path report")
    parser.add_argument("--title", required=True, help="title of the table")
    parser.add_argument("--depth", type=int, default=2, help="unit levels that name a class")
    parser.add_argument("--rows", type=int, default=25, help="most classes shown")
    arguments = parser.parse_args()
    try:
        checks = read_checks(arguments.report)
    except CannotRun as error:
        print(f"path classes: FAIL, cannot run: {error}")
        return 1

    classes = defaultdict(list)
    for check in checks:
        start = check["source_path"][0]
        end = check["source_path"][-1]
        key = (unit_of(start, arguments.depth), unit_of(end, arguments.depth))
        classes[key].append(check)

    rows = []
    for (launch, capture), members in classes.items():
        worst = min(members, key=lambda check: check["slack"])
        figures = summary(worst)
        failing = sum(1 for check in members if check["slack"] < 0)
        rows.append((figures["slack"], launch, capture, failing, len(members), figures, worst))
    rows.sort(key=lambda row: row[0])

    print(arguments.title)
    print("=" * len(arguments.title))
    print()
    print(f"{len(checks)} worst endpoints of the report, {len(classes)} classes; "
          f"{sum(1 for check in checks if check['slack'] < 0)} endpoints miss. Times in ps; "
          "levels count the cells on the data path; cells and wires are their delays; "
          "skew is the capture clock's arrival less the launch clock's; flavours count "
          "the path's cells as SLVT/LVT/RVT.")
    print()
    header = ("Launch", "Capture", "Miss", "Listed", "Slack", "Levels", "Arrival", "Clk-Q",
              "Cells", "Wires", "Skew", "SL/L/R")
    table = []
    for slack, launch, capture, failing, listed, figures, _ in rows[:arguments.rows]:
        table.append((launch, capture, str(failing), str(listed), f"{slack:.1f}", str(figures["levels"]),
                      f"{figures['arrival']:.1f}", f"{figures['launch']:.1f}", f"{figures['cells']:.1f}",
                      f"{figures['wires']:.1f}", f"{figures['skew']:.1f}", figures["flavours"]))
    widths = [max(len(header[i]), *(len(row[i]) for row in table)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(header[i].ljust(widths[i]) for i in range(len(header))))
    print(rule)
    for row in table:
        print(" ".join(row[i].ljust(widths[i]) for i in range(len(header))))
    print(rule)
    if len(rows) > arguments.rows:
        print()
        print(f"{len(rows) - arguments.rows} more classes, the best at {rows[-1][0]:.1f} ps.")
    print()
    print("Worst path of each class shown:")
    print()
    print(".. code-block:: text")
    print()
    for slack, launch, capture, _, _, _, worst in rows[:arguments.rows]:
        print(f"   {slack:8.1f}  {worst['startpoint']}  ->  {worst['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
