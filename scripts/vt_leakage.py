#!/usr/bin/env python3
"""Cells' own leakage of a netlist in each threshold flavour, from the kit's
Liberty at one corner.

Every kit cell of the netlist is priced as it stands and as its RVT, LVT and
SLVT twin, so that a planned share of each flavour gives a leakage figure
before any layout is made. Physical cells (taps, fillers) carry no leakage
in the kit's views and are left out; macros and hardened blocks are not kit
cells and are left out too. A cell whose twin is missing from a flavour's
Liberty fails the run."""

import argparse
import re
import sys
from collections import Counter

import cell_library
import netlist

FLAVOURS = ("R", "L", "SL")
LEAKAGE = re.compile(r"\bcell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;")
STATE = re.compile(r"\bleakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-+0-9.eE]+)\s*;\s*when\s*:\s*\"([^\"]*)\"")


class CannotRun(Exception):
    pass


def base_name(cell):
    return re.sub(r"_(R|L|SL)$", "", cell)


def leakages(bases, corner):
    """Mean leakage in pW of every base cell in each flavour"""
    table = {}
    for vt in FLAVOURS:
        wanted = {f"{base}_{vt}" for base in bases}
        found = {}
        for path in cell_library.liberty_files(cell_library.FLAVOURS[vt], corner):
            text = cell_library.read_text(path)
            if "leakage_power_unit" in text and '"1pW"' not in text.split("leakage_power_unit", 1)[1][:40]:
                raise CannotRun(f"{path} does not give leakage in pW")
            for name, block in cell_library.cell_blocks(text, wanted).items():
                # The mean over the input states that the cell lists, each
                # state's leakage summed over its supply pins, as a timer
                # prices it with no activity; else the cell's one figure
                states = {}
                for value, when in STATE.findall(block):
                    states[when] = states.get(when, 0.0) + float(value)
                if states:
                    found[name] = sum(states.values()) / len(states)
                    continue
                match = LEAKAGE.search(block)
                if not match:
                    raise CannotRun(f"{name} in {path} has no leakage")
                found[name] = float(match.group(1))
        missing = sorted(wanted - set(found))
        if missing:
            raise CannotRun(f"no {cell_library.FLAVOURS[vt]} Liberty at {corner} for {', '.join(missing[:5])}")
        for name, value in found.items():
            table[(base_name(name), vt)] = value
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="gate-level Verilog")
    parser.add_argument("--top", required=True, help="module to count")
    parser.add_argument("--corner", default="TT", help="Liberty corner (sign-off prices power at TT)")
    parser.add_argument("--slvt-pct", type=float, nargs="*", default=[],
                        help="planned SLVT shares, in per cent of the kit cells, to price")
    arguments = parser.parse_args()

    try:
        modules = netlist.read(arguments.netlist)
        if arguments.top not in modules:
            raise CannotRun(f"{arguments.netlist} has no module {arguments.top}")
        counts = Counter()
        for master, _, _ in modules[arguments.top].instances:
            if cell_library.flavour(master) and not cell_library.PHYSICAL.match(master):
                counts[master] += 1
        if not counts:
            raise CannotRun(f"{arguments.top} holds no kit cell")
        bases = {base_name(master) for master in counts}
        table = leakages(bases, arguments.corner)
    except (CannotRun, cell_library.LibertyError, netlist.NetlistError, OSError) as error:
        print(f"vt leakage: FAIL, cannot run: {error}")
        return 1

    cells = sum(counts.values())
    mix = Counter()
    now = 0.0
    every = {vt: 0.0 for vt in FLAVOURS}
    for master, count in counts.items():
        vt = cell_library.flavour(master)
        base = base_name(master)
        mix[vt] += count
        now += count * table[(base, vt)]
        for other in FLAVOURS:
            every[other] += count * table[(base, other)]

    print(f"vt leakage: {arguments.top} in {arguments.netlist}, {cells} kit cells at {arguments.corner}")
    print("vt leakage: mix " + ", ".join(f"{cell_library.FLAVOURS[vt]} {mix[vt]} ({100 * mix[vt] / cells:.1f}%)"
                                          for vt in FLAVOURS))
    print(f"vt leakage: as it stands {now * 1e-9:.5f} mW")
    for vt in FLAVOURS:
        print(f"vt leakage: all {cell_library.FLAVOURS[vt]} {every[vt] * 1e-9:.5f} mW, "
              f"{every[vt] / every['R']:.2f} times all RVT")
    # A planned share of SLVT taken from the cells as they stand, each of the
    # same mean leakage as the whole netlist in that flavour
    for share in arguments.slvt_pct:
        fraction = share / 100
        planned = now * (1 - fraction) + every["SL"] * fraction
        print(f"vt leakage: {share:g}% SLVT in place of the present mix {planned * 1e-9:.5f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
