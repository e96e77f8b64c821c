#!/usr/bin/env python3
# Cells added by the layout, by stage and cause

import argparse
import csv
import json
import os
import re
import sys

import cell_library

# Causes in table order, each with the leaf names of the cells that the
# repair or the step gives them
CAUSES = [
    ("hold", re.compile(r"^hold\d")),
    ("setup buffering", re.compile(r"^(rebuffer|split)\d")),
    ("setup remap/resize", re.compile(r"^(remap|clone|gate_clone)\d")),
    ("design rules: slew/length/fanout", re.compile(r"^(load_slew|max_cap|max_length|fanout|wire)\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|clkgate|cts|partition_clock)")),
    ("scan stitch", re.compile(r"^scan_out_gate")),
    ("spare cells", re.compile(r"^spare")),
]
TIE = re.compile(r"^TIE(HI|LO)x")
TIE_CAUSE = "tie copies"
SYNTHESIZED = "synthesized logic"
OTHER = "other"
ROWS = [label for label, _ in CAUSES] + [TIE_CAUSE, SYNTHESIZED, OTHER]

STAGE_DEF = re.compile(r"^(\d+)_(\w+)\.def$")

# Component statements as DEF allows them, with the options that a layout
# database writes
NUMBER = r"-?\d+(?:\.\d+)?"
ORIENT = r"(?:N|S|E|W|FN|FS|FE|FW)"
COMPONENT = re.compile(
    r"- (\S+) (\S+)"
    r"(?: \+ (?:SOURCE (?:NETLIST|DIST|USER|TIMING)"
    rf"|(?:PLACED|FIXED|COVER) \( {NUMBER} {NUMBER} \) {ORIENT}"
    r"|UNPLACED"
    rf"|HALO(?: SOFT)? {NUMBER} {NUMBER} {NUMBER} {NUMBER}"
    rf"|WEIGHT {NUMBER}"
    r"|REGION \S+))* ;")


class CauseError(Exception):
    pass


def counted(master):
    """A cell that sign-off counts: a kit cell with signal pins, so no tap, fill or decap, and no macro"""
    return bool(cell_library.CELL_NAME.match(master)) and not cell_library.PHYSICAL.match(master)


# Gate-level Verilog as synthesis writes it: declarations and instances with
# named connections
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
CONNECTION = re.compile(
    r"\s*(?:\{[^{}()]*\}|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|(?:\\\S+\s|[A-Za-z_][\w$]*)(?:\s*\[\d+(?::\d+)?\])?)?\s*")
PIN = re.compile(rf"\s*\.\s*({NAME})\s*\(")
INSTANCE = re.compile(rf"\s*({NAME})\s*({NAME})\s*\((.*)\)\s*", re.S)
DECLARATION = re.compile(rf"\s*(?:input|output|inout|wire)\s+(?:\[\d+:\d+\]\s*)?{NAME}\s*(?:,\s*{NAME}\s*)*", re.S)


def connections(body):
    """Pins of an instance and whether each is connected, or None where the list does not read"""
    pins = {}
    position = 0
    while position < len(body):
        pin = PIN.match(body, position)
        if not pin:
            return None
        connection = CONNECTION.match(body, pin.end())
        end = connection.end()
        if end >= len(body) or body[end] != ")":
            return None
        pins[pin.group(1).strip()] = bool(connection.group(0).strip())
        position = end + 1
        separator = re.compile(r"\s*,").match(body, position)
        if separator:
            position = separator.end()
        elif body[position:].strip():
            return None
        else:
            break
    return pins


def synthesized_cells(path, top):
    """Counted instances of the top module; any statement that does not read stops the count"""
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise CauseError(f"{path} has no module {top}")
    cells = {}
    line = text.count("\n", 0, match.start(2)) + 1
    for statement in re.split(r"(?<!\\);", match.group(2)):
        here = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        if not statement.strip() or DECLARATION.fullmatch(statement):
            continue
        instance = INSTANCE.fullmatch(statement)
        pins = connections(instance.group(3)) if instance else None
        if pins is None:
            raise CauseError(f"{path}:{here}: cannot read '{' '.join(statement.split())[:100]}'")
        master, name = instance.group(1).strip(), instance.group(2).strip().lstrip("\\")
        if counted(master) and any(pins.values()):
            cells[name] = master
    return cells


def def_cells(path):
    """Counted components of a DEF, by name; every statement of the section must read as a component"""
    cells = {}
    declared = None
    found = 0
    statement = []
    start = 0
    with open(path) as file:
        inside = False
        for number, line in enumerate(file, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise CauseError(f"{path}:{number}: cannot read '{line.strip()}'")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise CauseError(f"{path}:{start}: component does not end")
                break
            if not words:
                continue
            if not statement:
                start = number
                if words[0] != "-":
                    raise CauseError(f"{path}:{number}: cannot read '{line.strip()}'")
            statement.extend(words)
            if statement[-1] != ";":
                continue
            match = COMPONENT.fullmatch(" ".join(statement))
            if not match:
                raise CauseError(f"{path}:{start}: cannot read '{' '.join(statement)[:100]}'")
            found += 1
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if counted(master):
                cells[name] = master
            statement = []
        else:
            raise CauseError(f"{path}: no COMPONENTS section" if declared is None else f"{path}: COMPONENTS does not end")
    if found != declared:
        raise CauseError(f"{path}: {found} components read, {declared} declared")
    return cells


def cause(name, master):
    leaf = re.split(r"[./]", name)[-1]
    if leaf.startswith("spare_"):
        return "spare cells"
    if TIE.match(master):
        return TIE_CAUSE
    for label, pattern in CAUSES:
        if pattern.match(leaf):
            return label
    return OTHER


STAGES_WITHIN_NUMBER = ["route", "recover"]


def stage_files(level_dir, level):
    stages = []
    for file_name in os.listdir(level_dir):
        match = STAGE_DEF.match(file_name)
        if match:
            # Stages of one number run in the flow's order: route, then recover
            order = STAGES_WITHIN_NUMBER.index(match.group(2)) if match.group(2) in STAGES_WITHIN_NUMBER else 0
            stages.append(((int(match.group(1)), order), f"{match.group(1)}_{match.group(2)}",
                           os.path.join(level_dir, file_name)))
    if not stages:
        raise CauseError(f"{level_dir} holds no stage DEF")
    stages.sort()
    final = os.path.join(level_dir, "final", f"{level}.def")
    if not os.path.isfile(final):
        raise CauseError(f"no final DEF {final}")
    return [(name, path) for _, name, path in stages] + [("final", final)]


def trace(level, netlist_path, stages):
    """Added and removed cells of each stage, by cause; a removed cell goes by what it was"""
    print(f"cell causes: reading {netlist_path}", file=sys.stderr)
    before = synthesized_cells(netlist_path, level)
    synthesized = set(before)
    steps = []
    for stage, path in stages:
        print(f"cell causes: reading {path}", file=sys.stderr)
        after = def_cells(path)
        added = {row: 0 for row in ROWS}
        removed = {row: 0 for row in ROWS}
        for name, master in after.items():
            if name not in before:
                added[cause(name, master)] += 1
        for name, master in before.items():
            if name not in after:
                removed[SYNTHESIZED if name in synthesized else cause(name, master)] += 1
        resized = sum(1 for name, master in after.items() if before.get(name, master) != master)
        steps.append({"stage": stage, "cells": len(after), "added": added, "removed": removed, "resized": resized})
        before = after
    return len(synthesized), steps


def signoff_growth(path):
    with open(path) as file:
        figures = json.load(file).get("figures", {})
    if "placed_cells" not in figures or "synth_cells" not in figures:
        raise CauseError(f"{path} has no placed_cells or synth_cells")
    return figures["synth_cells"], figures["placed_cells"]


def cell(added, removed):
    if not added and not removed:
        return ""
    return " ".join(part for part in (f"+{added}" if added else "", f"-{removed}" if removed else "") if part)


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def render(level, synthesized, steps):
    changed = [step for step in steps if any(step["added"].values()) or any(step["removed"].values())]
    header = ["cause"] + [step["stage"] for step in changed] + ["net"]
    rows = []
    for row in ROWS:
        net = sum(step["added"][row] - step["removed"][row] for step in steps)
        if not net and not any(step["added"][row] or step["removed"][row] for step in steps):
            continue
        rows.append([row] + [cell(step["added"][row], step["removed"][row]) or ".." for step in changed] + [f"{net:+d}"])
    total = [sum(step["added"].values()) - sum(step["removed"].values()) for step in changed]
    rows.append(["all"] + [f"{value:+d}" for value in total] + [f"{sum(total):+d}"])
    rows.append(["cells after"] + [str(step["cells"]) for step in changed] + [str(steps[-1]["cells"])])
    quiet = [step["stage"] for step in steps if step not in changed]
    text = [".. Written by scripts/cell_causes.py; do not edit.", "", f"{level}: {synthesized} synthesized cells, {steps[-1]['cells']} placed, "
            f"{steps[-1]['cells'] - synthesized:+d}", "", rst_table(header, rows), ""]
    if quiet:
        text.append(f"No cell added or removed at {', '.join(quiet)}.")
    text.append("Masters changed in place: " + ", ".join(f"{step['stage']} {step['resized']}" for step in steps if step["resized"]) + ".")
    return "\n".join(text)


def write_csv(path, level, steps):
    with open(path, "w", newline="") as file:
        file.write("# Written by scripts/cell_causes.py; do not edit.\n")
        writer = csv.writer(file)
        writer.writerow(["level", "stage", "cause", "added", "removed"])
        for step in steps:
            for row in ROWS:
                if step["added"][row] or step["removed"][row]:
                    writer.writerow([level, step["stage"], row, step["added"][row], step["removed"][row]])


def main():
    parser = argparse.ArgumentParser(description="cells that the layout adds and removes at each stage, by cause; "
                                     "only kit cells with signal pins count, so taps, fill, decaps and macros do not")
    parser.add_argument("level", help="design of the level, such as srs_part or srs_top")
    parser.add_argument("--level-dir", help="folder of the stage DEFs (default build/LEVEL)")
    parser.add_argument("--netlist", help="synthesized netlist (default LEVEL_DIR/synth/LEVEL.v)")
    parser.add_argument("--signoff", metavar="REPORT", help="sign-off report.json whose placed_cells - synth_cells the total must equal")
    parser.add_argument("--csv", metavar="FILE", help="write the counts as CSV too")
    args = parser.parse_args()
    level_dir = args.level_dir or os.path.join("build", args.level)
    netlist_path = args.netlist or os.path.join(level_dir, "synth", f"{args.level}.v")
    try:
        if not os.path.isfile(netlist_path):
            raise CauseError(f"no netlist {netlist_path}")
        synthesized, steps = trace(args.level, netlist_path, stage_files(level_dir, args.level))
        print(render(args.level, synthesized, steps))
        if args.csv:
            write_csv(args.csv, args.level, steps)
            print(f"cell causes: wrote {args.csv}", file=sys.stderr)
        if args.signoff:
            synth_cells, placed_cells = signoff_growth(args.signoff)
            growth = steps[-1]["cells"] - synthesized
            if (synth_cells, placed_cells) != (synthesized, steps[-1]["cells"]):
                print(f"cell causes: FAIL, {synthesized} synthesized and {steps[-1]['cells']} placed ({growth:+d}), "
                      f"sign-off has {synth_cells} and {placed_cells} ({placed_cells - synth_cells:+d})")
                return 1
            print(f"cell causes: {args.level} matches sign-off, {placed_cells} - {synth_cells} = {growth:+d}")
    except (OSError, ValueError, CauseError) as error:
        print(f"cell causes: FAIL, cannot run: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
