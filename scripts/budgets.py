#!/usr/bin/env python3
"""Partition port budgets and their flat slacks"""

import argparse
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
OUTPUT = Path("doc/budgets.rst")

# Port groups as the partition's constraints give them: patterns, direction,
# and the share variable of each mode's budget (None where the group has no
# port delay in that mode)
GROUPS = [
    (("rst_n",), "in", "data_share"),
    (("smp_*",), "in", "data_share"),
    (("cmd_*",), "in", "data_share"),
    (("ref_*",), "in", "data_share"),
    (("bist_start",), "in", "data_share"),
    (("scan_in*",), "in", "data_share"),
    (("cg_en",), "in", "enable_share"),
    (("prof_*",), "out", "data_share"),
    (("bist_done",), "out", "data_share"),
    (("bist_fail*",), "out", "data_share"),
    (("scan_out*",), "out", {"shift": "data_share"}),
    (("scan_en", "test_mode", "mbist_mode"), "in", {"shift": "data_share"}),
]

# Text of the untimed cells
UNTIMED = {
    "constant": "constant",
    "held": "held low",
}


def fail(message):
    print(f"budgets: FAIL, cannot run: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def sdc_number(text, name, path):
    found = re.findall(rf"^set {name} (\S+)\s*$", text, re.M)
    if len(found) != 1:
        fail(f"{path} sets {name} {len(found)} times")
    return float(found[0])


def read_modes(constraints):
    """Period, shares and constant ports of each mode"""
    modes = {}
    for mode in MODES:
        path = constraints / f"srs_part_{mode}.sdc"
        text = read_text(path)
        modes[mode] = {
            "period": sdc_number(text, "clk_period", path),
            "data_share": sdc_number(text, "data_share", path),
            "enable_share": sdc_number(text, "enable_share", path),
            "constant": set(re.findall(r"^set_case_analysis [01] \[get_ports (\w+)\]", text, re.M)),
            "text": text,
        }
    return modes


def rtl_ports(path):
    text = read_text(path)
    header = text[text.index("module srs_part"):text.index(");")]
    ports = re.findall(r"^\s*(?:input|output)\s+logic\s+(?:\[[^\]]*\]\s+)?(\w+)\s*,?\s*$", header, re.M)
    if not ports:
        fail(f"no ports read from {path}")
    return ports


def ps(value):
    text = f"{value:,.1f}"
    return text[:-2] if text.endswith(".0") else text


def group_name(patterns):
    return " ".join(patterns)


def mode_shares(share):
    if isinstance(share, dict):
        return share
    return {mode: share for mode in MODES}


def check_groups(modes, ports_sdc, ports):
    """Every RTL port but the clock in exactly one group, and every pattern in the constraints"""
    constraint_text = read_text(ports_sdc) + "".join(modes[mode]["text"] for mode in MODES)
    for patterns, _, _ in GROUPS:
        for pattern in patterns:
            if pattern not in constraint_text:
                fail(f"the constraints name no {pattern}")
    for port in ports:
        if port == "clk":
            continue
        owners = [group_name(patterns) for patterns, _, _ in GROUPS
                  if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
        if len(owners) != 1:
            fail(f"port {port} is in {len(owners)} groups")


def read_slacks(path):
    slacks = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[0] != "group":
        fail(f"{path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unread line {line!r}")
        group, mode, corner, check, slack, _ = fields
        if slack != "untimed":
            try:
                slack = float(slack)
            except ValueError:
                fail(f"{path}:{number}: no slack in {line!r}")
        slacks[(group, mode, corner, check)] = slack
    return slacks


def budgets_of(modes, patterns, share):
    """Modes of a group keyed by their budget: (period, share), or the reason it has none"""
    shares = mode_shares(share)
    constant = all(port in modes[mode]["constant"] for port in patterns for mode in MODES)
    budgets = {}
    for mode in MODES:
        if constant:
            key = ("constant",)
        elif mode in shares:
            key = (modes[mode]["period"], modes[mode][shares[mode]])
        else:
            key = ("held",)
        budgets.setdefault(key, []).append(mode)
    return budgets


def timed_groups(modes):
    """Each group with the modes in which it has a budget"""
    groups = []
    for patterns, _, share in GROUPS:
        timed = [mode for key, row_modes in budgets_of(modes, patterns, share).items() if len(key) == 2
                 for mode in row_modes]
        if timed:
            groups.append((patterns, timed))
    return groups


def rows_of(modes, slacks):
    """One row for each group and budget, with the worst slack over its modes"""
    budget_rows = []
    slack_rows = []
    for patterns, direction, share in GROUPS:
        name = group_name(patterns)
        for key, row_modes in budgets_of(modes, patterns, share).items():
            label = ", ".join(f"``{pattern}``" for pattern in patterns)
            mode_text = ", ".join(row_modes)
            if len(key) == 1:
                budget_rows.append([label, direction, mode_text, "", UNTIMED[key[0]], "", "", ""])
                slack_rows.append([label, mode_text] + [UNTIMED[key[0]]] * (len(CORNERS) * len(CHECKS)))
                continue
            figures = []
            for corner in CORNERS:
                for check in CHECKS:
                    values = []
                    for mode in row_modes:
                        value = slacks.get((name, mode, corner, check), "missing")
                        if value in ("missing", "untimed"):
                            fail(f"{name} has a budget in {mode} but its flat {check} slack at {corner} is {value}")
                        values.append(value)
                    figures.append(f"{min(values):,.1f}")
            period, fraction = key
            budget = fraction * period
            budget_rows.append([label, direction, mode_text, ps(period), ps(budget),
                                f"{fraction * 100:.0f}%", ps(period - budget), f"{(1 - fraction) * 100:.0f}%"])
            slack_rows.append([label, mode_text] + figures)
    return budget_rows, slack_rows


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def document(modes, budget_rows, slack_rows, slacks_path):
    introduction = textwrap.fill(
        "Each port of ``srs_part`` is constrained by a delay that counts from the mean clock arrival at the "
        "partition's registers. That delay is the spine's share of the path across the channel, and the rest "
        f"of the period is the partition's share. The core clock's period is {ps(modes['func']['period'])} ps "
        f"in operation and memory BIST, and {ps(modes['shift']['period'])} ps in scan shift. The groups below "
        "are those of ``constraints/srs_part_ports.sdc`` and ``constraints/srs_part_shift.sdc``, and every "
        "partition port but ``clk`` is in exactly one of them.", 78)
    return f"""\
.. Generated by scripts/budgets.py from the partition's constraints and the flat timing of the routed top; do not edit.

Partition port budgets
======================

{introduction}

Budgets
-------

Times are in ps, and each share is of the mode's period. The test controls
are held by case analysis in every mode, and the scan outputs are held low
by ``test_mode`` outside shift, so neither carries a budget there.

{table(["Ports", "Direction", "Modes", "Period", "Spine", "Share", "Partition", "Share"], budget_rows)}

Flat slacks
-----------

The table gives the worst slack through each group's pins in all four
partitions, from the flat timing of the routed top with each partition's
own netlist and parasitics (``scripts/flat_timing.tcl``). These paths are
timed whole under the top's constraints, so each figure is the margin of the
spine and the partition together against the period, whichever side uses
more than its share. Where a row holds several modes, the worst of them is
given. Times are in ps.

{table(["Ports", "Modes", "SS setup", "SS hold", "FF setup", "FF hold"], slack_rows)}

You can regenerate this page with ``make budgets``, and ``make budgets-check``
compares it with a fresh run. The slacks are read from
``{slacks_path}``.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", action="store_true", help="print the port groups as a Tcl list and stop")
    parser.add_argument("--slacks", type=Path, help="flat slacks of each group, from scripts/budget_slacks.tcl")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--rtl", type=Path, default=Path("rtl/srs_part.sv"))
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("--check", action="store_true", help="compare with the committed page instead of writing it")
    args = parser.parse_args()

    if args.groups:
        modes = read_modes(args.constraints)
        print(" ".join(f"{{{group_name(patterns)}}} {{{' '.join(timed)}}}" for patterns, timed in timed_groups(modes)))
        return 0
    if args.slacks is None:
        fail("no --slacks given")

    print("budgets: reading the partition's constraints and ports")
    modes = read_modes(args.constraints)
    check_groups(modes, args.constraints / "srs_part_ports.sdc", rtl_ports(args.rtl))
    print(f"budgets: reading flat slacks from {args.slacks}")
    budget_rows, slack_rows = rows_of(modes, read_slacks(args.slacks))
    text = document(modes, budget_rows, slack_rows, args.slacks)

    if args.check:
        committed = read_text(args.output)
        if committed != text:
            print(f"budgets: FAIL, {args.output} differs from what scripts/budgets.py writes now")
            for number, (old, new) in enumerate(zip(committed.splitlines(), text.splitlines()), 1):
                if old != new:
                    print(f"  line {number}: committed {old!r}")
                    print(f"  line {number}: now       {new!r}")
                    break
            return 1
        print(f"budgets: PASS, {args.output} is current")
        return 0
    args.output.write_text(text)
    print(f"budgets: wrote {args.output}, {len(budget_rows)} budget rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
