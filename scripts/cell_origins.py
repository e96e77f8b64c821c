#!/usr/bin/env python3
# Placed cells by origin

import argparse
import collections
import re
import sys

import cell_library
import netlist

PARTITIONS = 4

# Names that the layout steps give the cells they add, by step
ORIGINS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|report_skew|partition_clock)")),
    ("setup repair", re.compile(r"^(rebuffer|split|remap)")),
    ("hold repair", re.compile(r"^hold")),
    ("slew, load and length repair", re.compile(r"^(load_slew|max_cap|max_length|wire)")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("scan output gates", re.compile(r"^scan_out_gate")),
]


def logic_cells(path, top):
    modules = netlist.read(path)
    if top not in modules:
        raise netlist.NetlistError(f"{path} has no module {top}")
    cells = {}
    for master, name, _ in modules[top].instances:
        if cell_library.CELL_NAME.match(master) and not cell_library.PHYSICAL.match(master):
            cells[netlist.strip(name)] = master
    return cells


def origin(name):
    leaf = re.split(r"[./]", name)[-1]
    for label, pattern in ORIGINS:
        if pattern.match(leaf):
            return label
    return "cloned or renamed by repair"


def count(level, synthesized, final):
    before = logic_cells(synthesized, level)
    after = logic_cells(final, level)
    added = collections.Counter(origin(name) for name in after if name not in before)
    removed = sum(1 for name in before if name not in after)
    print(f"{level}: {len(before)} synthesized, {len(after)} placed, "
          f"{sum(added.values())} added, {removed} removed")
    for label, _ in ORIGINS + [("cloned or renamed by repair", None)]:
        print(f"{level}:   {added[label]:6d} {label}")
    return len(before), len(after)


def main():
    parser = argparse.ArgumentParser(description="placed logic cells by origin, taps and fill left out")
    parser.add_argument("--build", default="build", help="build folder holding srs_part and srs_top")
    args = parser.parse_args()
    try:
        part = count("srs_part", f"{args.build}/srs_part/synth/srs_part.v", f"{args.build}/srs_part/final/srs_part.v")
        top = count("srs_top", f"{args.build}/srs_top/synth/srs_top.v", f"{args.build}/srs_top/final/srs_top.v")
    except (OSError, netlist.NetlistError) as error:
        print(f"cell origins: FAIL, cannot run: {error}")
        return 1
    synthesized = PARTITIONS * part[0] + top[0]
    placed = PARTITIONS * part[1] + top[1]
    print(f"cell origins: {synthesized} synthesized, {placed} placed over the die "
          f"({PARTITIONS} x {part[1]} and {top[1]} at the top)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
