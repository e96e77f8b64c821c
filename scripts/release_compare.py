#!/usr/bin/env python3
# Before-and-after tables of two releases

import argparse
import collections
import json
import os
import re
import sys

POWER = ["power_mw", "macro_power_mw", "cell_power_mw", "leakage_power_mw", "cell_leakage_mw",
         "clock_power_mw", "internal_power_mw", "switching_power_mw"]
TIMING = ["setup_slack_ns", "hold_slack_ns", "clock_skew_ns", "port_skew_ns", "clock_latency_ns"]
LAYOUT = ["die_area_um2", "cell_area_um2", "wire_length_um", "vias", "ir_drop_pct", "synth_cells", "placed_cells"]


class CannotRun(Exception):
    pass


def read_figures(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not figures:
        raise CannotRun(f"{path} has no figures")
    return figures


def read_layout(path):
    """Placed cells of a final DEF by threshold flavour, and the spare cells"""
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    flavours = collections.Counter()
    spares = 0
    in_components = False
    finished = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                finished = True
                break
            if not in_components or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            name, master = fields[1].replace("\\", ""), fields[2]
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if not match or master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            flavours[match.group(1)] += 1
            if name.startswith("spare_"):
                spares += 1
    if not finished:
        raise CannotRun(f"{path} has no complete COMPONENTS section")
    return flavours, spares


def derived(figures, macro_leakage_mw):
    values = dict(figures)
    values["cell_power_mw"] = figures["power_mw"] - figures["macro_power_mw"]
    values["cell_leakage_mw"] = figures["leakage_power_mw"] - macro_leakage_mw
    return values


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def change(before, after):
    if isinstance(before, (int, float)) and isinstance(after, (int, float)) and before:
        return f"{100.0 * (after - before) / abs(before):+.1f}%"
    return ""


def number(value):
    if isinstance(value, float):
        return f"{value:.4f}" if abs(value) < 10 else f"{value:,.1f}"
    if isinstance(value, int):
        return f"{value:,}"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description="before-and-after tables of two releases")
    parser.add_argument("--names", nargs=2, default=["1.2", "1.3"])
    for side in ("before", "after"):
        for level in ("part", "top"):
            parser.add_argument(f"--{side}-{level}-report", required=True)
            parser.add_argument(f"--{side}-{level}-def", required=True)
    parser.add_argument("--part-macro-leakage-mw", type=float, default=1.8046)
    parser.add_argument("--top-macro-leakage-mw", type=float, default=0.2578)
    arguments = parser.parse_args()

    try:
        data = {}
        for side in ("before", "after"):
            for level in ("part", "top"):
                figures = read_figures(getattr(arguments, f"{side}_{level}_report"))
                macro = getattr(arguments, f"{level}_macro_leakage_mw")
                flavours, spares = read_layout(getattr(arguments, f"{side}_{level}_def"))
                values = derived(figures, macro)
                total = sum(flavours.values())
                values["rvt_cells"] = flavours["R"]
                values["lvt_cells"] = flavours["L"]
                values["slvt_cells"] = flavours["SL"]
                values["lvt_share_pct"] = 100.0 * flavours["L"] / total if total else 0.0
                values["spare_cells"] = spares
                values["cells_added"] = figures["placed_cells"] - figures["synth_cells"] - spares
                data[side, level] = values
    except (CannotRun, KeyError, OSError, ValueError) as error:
        print(f"release compare: FAIL, cannot run: {error}", file=sys.stderr)
        return 1

    before, after = arguments.names
    header = ["Figure", f"srs_part {before}", f"srs_part {after}", "change", f"srs_top {before}",
              f"srs_top {after}", "change"]
    keys = POWER + ["rvt_cells", "lvt_cells", "slvt_cells", "lvt_share_pct", "spare_cells", "cells_added"] \
        + TIMING + LAYOUT
    rows = []
    for key in keys:
        row = [key]
        for level in ("part", "top"):
            old = data["before", level].get(key, "")
            new = data["after", level].get(key, "")
            row += [number(old), number(new), change(old, new)]
        rows.append(row)
    print(f".. Written by scripts/release_compare.py; do not edit.\n")
    print(table(rows, header))
    return 0


if __name__ == "__main__":
    sys.exit(main())
