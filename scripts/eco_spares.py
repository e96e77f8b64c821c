#!/usr/bin/env python3
"""Metal-only ECO on spare cells: apply a hand-written wiring of spare cells
to a routed netlist, check the result against the synthesized patched RTL by
simulation, and write the layout edit."""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

import eco_diff
from eco_diff import Compare, Graph, Netlist, read_liberty, register_key

SPARE = re.compile(r"spare_(\d+)_([a-z_0-9]+)$")
NEW_NET = "eco15_"
SEEDS = ("eco15-a", "eco15-b", "eco15-c")


def read_edits(path):
    connects, registers, bias = [], {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "connect" and len(fields) == 4:
                connects.append((fields[1], fields[2], fields[3]))
            elif fields[0] == "register" and len(fields) == 3:
                registers[fields[2]] = fields[1]
            elif fields[0] == "bias" and len(fields) == 3:
                bias[fields[1]] = float(fields[2])
            else:
                raise SystemExit(f"eco spares: FAIL, cannot read line {number} of {path}: {line}")
    return connects, registers, bias


def read_places(path):
    """Cell origins of a DEF's components in um."""
    text = eco_diff.read_text(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, (x, y) in eco_diff.read_locations(path).items():
        places[name] = (x / units, y / units)
    return places


def biased_words(seed, bias):
    plain = eco_diff.leaf_generator(seed)
    cache = {}

    def words(key):
        if key[0] not in bias:
            return plain(key)
        if key not in cache:
            generator = random.Random(f"{seed}:{key[0]}:{key[1]}")
            value = 0
            for bit in range(eco_diff.WIDTH):
                if generator.random() < bias[key[0]]:
                    value |= 1 << bit
            # A register leaf is its QN output, the inverse of the value
            cache[key] = ~value & eco_diff.MASK if key[1] == "QN" else value
        return cache[key]
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synthesized", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--edits", required=True, help="spare wiring (eco/spares.tsv)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", default=[])
    parser.add_argument("--exact-scope", nargs="+", default=[])
    parser.add_argument("--tcl", help="layout edit to write")
    parser.add_argument("--report", help="JSON report to write")
    args = parser.parse_args()

    print("eco spares: reading the cell libraries", flush=True)
    library = read_liberty(args.liberty)
    macros = {}
    for path in args.macro_liberty:
        for name, cell in read_liberty([path]).items():
            macros[name] = cell["directions"]
    library = {name: cell for name, cell in library.items() if name not in macros}

    print("eco spares: reading the netlists and the edit", flush=True)
    old_netlist = Netlist(args.routed)
    old = Graph(old_netlist, library, macros)
    new = Graph(Netlist(args.synthesized), library, macros)
    connects, registers, bias = read_edits(args.edits)
    places = read_places(args.def_file)
    problems = []

    # Check each connection: spares take any pin, other cells only a moved input
    clock_nets = {net for net, loads in old.loads.items()
                  if any(pin == "CLK" and not SPARE.match(cell) for cell, pin in loads)}
    instances = {name: {"master": inst["master"], "pins": dict(inst["pins"])}
                 for name, inst in old_netlist.instances.items()}
    driven = {}
    used = set()
    touched = set()
    new_nets = set()
    clock_sinks = []
    for cell, pin, net in connects:
        if cell not in instances:
            problems.append(f"no cell {cell}")
            continue
        master = instances[cell]["master"]
        direction = old.direction(master, pin)
        if direction is None:
            problems.append(f"no pin {pin} on {cell} ({master})")
            continue
        spare = SPARE.match(cell)
        if not spare and direction != "input":
            problems.append(f"{cell}/{pin} is not a spare's pin and not an input")
            continue
        if spare and spare.group(2) == "tie":
            problems.append(f"{cell} is a tie cell, which the ECO keeps")
            continue
        if net.startswith(NEW_NET):
            new_nets.add(net)
        elif net not in old.driver and net not in old.loads:
            problems.append(f"net {net} of {cell}/{pin} is neither new ({NEW_NET}*) nor in the routed netlist")
        if direction == "output":
            if not net.startswith(NEW_NET):
                problems.append(f"{cell}/{pin} would drive the routed net {net}")
            if net in driven:
                problems.append(f"net {net} has two drivers")
            driven[net] = (cell, pin)
        if pin == "CLK":
            if net not in clock_nets:
                problems.append(f"{cell}/CLK goes to {net}, which clocks no register")
            clock_sinks.append(cell)
        before = instances[cell]["pins"].get(pin)
        if before is not None:
            touched.add(before)
        if not net.startswith(NEW_NET):
            touched.add(net)
        instances[cell]["pins"][pin] = net
        if spare:
            used.add(cell)
    for net in new_nets:
        if net not in driven:
            problems.append(f"new net {net} has no driver")

    # A used spare has no input left on its tie, except the unused half of a mux
    for cell in sorted(used):
        tie_net = "spare_" + SPARE.match(cell).group(1) + "_low"
        left = [pin for pin, net in instances[cell]["pins"].items() if net == tie_net]
        if cell.endswith("_mux"):
            left = [pin for pin in left if pin not in ("B1", "B2")]
        if left:
            problems.append(f"{cell} keeps {', '.join(left)} on its tie")
    for flop, name in registers.items():
        if flop not in used:
            problems.append(f"register {name} maps to {flop}, which the edit does not wire")
    if problems:
        for line in problems:
            print(f"eco spares: FAIL, {line}")
        return 1

    # The edited netlist, with the wired spare flops named as the registers they become
    edited_netlist = Netlist.__new__(Netlist)
    edited_netlist.path = "(edited)"
    edited_netlist.ports = old_netlist.ports
    edited_netlist.widths = old_netlist.widths
    edited_netlist.instances = {}
    edited_netlist.order = []
    for name in old_netlist.order:
        target = registers[name] + "$_DFF_P_" if name in registers else name
        edited_netlist.instances[target] = instances[name]
        edited_netlist.order.append(target)
    edited = Graph(edited_netlist, library, macros)

    # Compare every endpoint of the patched RTL's netlist, under plain and
    # biased random words
    old_registers = {register_key(n) for n, i in old_netlist.instances.items() if old.is_sequential(i["master"])}
    new_registers = {register_key(n) for n, i in new.netlist.instances.items() if new.is_sequential(i["master"])
                     and (i["master"] in macros or library.get(i["master"], {}).get("outputs"))}
    added = sorted(new_registers - old_registers)
    unmapped = sorted(set(added) - set(registers.values()))
    if unmapped:
        print(f"eco spares: FAIL, registers of the patched RTL with no spare flop: {unmapped[:10]}")
        return 1
    mismatches = set()
    activity = defaultdict(int)
    compare = Compare()
    for seed in SEEDS:
        words = biased_words(seed, bias)
        print(f"eco spares: simulating with words {seed}", flush=True)
        old.simulate(words)
        new.simulate(words)
        edited.simulate(words)
        old_points = old.endpoints()
        edited_points = edited.endpoints()
        for point, (_, net) in new.endpoints().items():
            if point not in edited_points:
                mismatches.add(f"missing {point[0]}/{point[1]}")
                continue
            _, got = edited_points[point]
            exact = any(point[0].startswith(prefix) for prefix in args.exact_scope)
            if not compare.equal(edited, got, new, net, exact=exact):
                mismatches.add(f"{point[0]}/{point[1]}")
            if point in old_points:
                _, before = old_points[point]
                activity[f"{point[0]}/{point[1]}"] += bin(
                    old.values.get(before, 0) ^ new.values.get(net, 0)).count("1")
        for point in old_points:
            if point not in edited_points and point[0] not in registers:
                mismatches.add(f"lost {point[0]}/{point[1]}")
    changed = sorted(name for name, count in activity.items() if count)
    print(f"eco spares: {len(changed)} endpoints of the routed netlist change, "
          f"{len(added)} registers are new")
    for name in changed:
        print(f"eco spares:   {name} differs from release 1.4 in {activity[name]} simulated cycles")

    # Wire lengths as half-perimeters of the cells that each net joins
    def span(net):
        points = []
        for cell, inst in instances.items():
            if net in inst["pins"].values() and cell in places:
                points.append(places[cell])
        if net in old.driver and old.driver[net][0] in places:
            points.append(places[old.driver[net][0]])
        if len(points) < 2:
            return 0.0
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    rerouted = sorted(touched | new_nets)
    spans = {net: round(span(net), 1) for net in rerouted}
    for cell in sorted(used):
        x, y = places[cell]
        print(f"eco spares: {cell} {instances[cell]['master']} at {x:.3f} {y:.3f}"
              + (f" is {registers[cell]}" if cell in registers else ""))
    print(f"eco spares: {len(used)} spare cells wired, {len(new_nets)} new nets, "
          f"{len(touched)} routed nets touched, {len(clock_sinks)} new clock sinks")
    print("eco spares: longest wires " + ", ".join(
        f"{net} {spans[net]} um" for net in sorted(rerouted, key=lambda n: -spans[n])[:5]))

    if args.report:
        with open(args.report, "w") as handle:
            json.dump({"spares_used": sorted(used), "registers": registers, "new_nets": sorted(new_nets),
                       "nets_touched": sorted(touched), "nets_rerouted": rerouted, "clock_sinks": clock_sinks,
                       "span_um": spans, "endpoints_changed": changed, "registers_added": added,
                       "mismatches": sorted(mismatches),
                       "comparisons_exact": compare.exact, "comparisons_by_signature": compare.probable},
                      handle, indent=2)
    if args.tcl:
        lines = ["# Generated by scripts/eco_spares.py from eco/spares.tsv; do not edit", ""]
        lines += [f"eco_new_net {{{net}}}" for net in sorted(new_nets)]
        lines.append("")
        lines += [f"eco_connect {{{cell}}} {pin} {{{net}}}" for cell, pin, net in connects]
        with open(args.tcl, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if mismatches:
        print(f"eco spares: FAIL, {len(mismatches)} endpoints differ from the patched RTL's netlist: "
              f"{sorted(mismatches)[:10]}")
        return 1
    print(f"eco spares: {compare.exact} comparisons by truth table, {compare.probable} by signature")
    print("eco spares: PASS, the wired netlist matches the patched RTL's netlist at every endpoint")
    return 0


if __name__ == "__main__":
    sys.exit(main())
