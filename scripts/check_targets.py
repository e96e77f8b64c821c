#!/usr/bin/env python3
# Targets of the placed and routed levels that sign-off does not measure

import argparse
import collections
import hashlib
import json
import os
import re
import sys

import cell_library
import netlist

PARTITIONS = ["u_part_nw", "u_part_ne", "u_part_sw", "u_part_se"]
PART_CHAINS = 16
REFERENCE_MACROS = r"^u_spine\.u_ref_store\.g_macro\[\d+\]\.u_sram\.u_macro$"
OPERAND_REGISTER = r"\.u_cmul\.(yr|yi)\[\d+\]"
REFERENCE_STAGES = 5
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
MACRO_LEFS = {name: os.path.join(LEF_DIR, name + ".lef") for name in ("fakeram_256x128", "fakeregfile_128x64")}

# Limits of the specification
START_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
CHANNEL_UM = 12.0
SLVT_SHARE = 0.28
CHAIN_FLOPS = 400
BESIDE_UM = 20.0
IR_DROP_PCT = 2.5

# Release 1.3 recovery against release 1.2 (run R4): cells that the layout
# adds, spare cells left out. The cells' own leakage is a sign-off goal; the
# whole leakage_power_mw is not judged here, since the macros' Liberty
# leakage, which no layout step changes, is 99.4% and 94.7% of it.
SPARE_PREFIX = "spare_"
CELLS_ADDED_MAX = {"part": 2616, "top": 4768}


class CannotRun(Exception):
    pass


results = []
misses = []
PENDING = "signoff/pending"


def listed_misses():
    """Own targets that signoff/pending lists as known misses, as targets:NAME"""
    names = set()
    if os.path.isfile(PENDING):
        with open(PENDING) as handle:
            for line in handle:
                key = line.split()[0] if line.strip() else ""
                if key.startswith("targets:"):
                    names.add(key[len("targets:"):])
    return names


LISTED = listed_misses()


def verdict(name, ok, detail):
    # A listed miss is printed and counted apart; a listed target that passes
    # fails, so that its row is taken out
    if name in LISTED:
        if ok:
            results.append(False)
            print(f"FAIL  {name}: passes but is listed in {PENDING}; {detail}", flush=True)
        else:
            results.append(True)
            misses.append(name)
            print(f"MISS  {name}: {detail} (listed in {PENDING})", flush=True)
        return
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def need(path):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    return path


def plain(name):
    """A name as the netlist gives it: DEF's escapes taken out"""
    return name.replace("\\", "")


# Layout files

def read_lef(paths):
    """Size, class and pins (direction, centre of the first shape) of each macro of the LEF files"""
    masters = {}
    for path in paths:
        master = None
        pin = None
        pin_name = None
        with open(need(path)) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"size": None, "class": "", "pins": {}})
                elif master is None:
                    continue
                elif words[0] == "PIN":
                    pin_name = words[1]
                    pin = master["pins"].setdefault(pin_name, {"direction": "", "centre": None})
                elif words[0] == "END" and words[1:2] == [pin_name]:
                    pin = pin_name = None
                elif pin is None and words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "CLASS":
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif pin is not None and words[0] == "RECT" and pin["centre"] is None:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    pin["centre"] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return masters


def read_def(path):
    """Units, die, rows and placed components of a DEF"""
    layout = {"units": None, "die": None, "rows": [], "components": {}}
    section = None
    statement = ""
    with open(need(path)) as file:
        for line in file:
            line = line.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = numbers[:4]
                elif line.startswith("ROW "):
                    match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                    if not match:
                        raise CannotRun(f"{path}: cannot read '{line}'")
                    x, y, count, rows, step_x, step_y = (int(value) for value in match.groups())
                    layout["rows"].append((x, y, x + count * step_x, y + rows * max(step_y, 270)))
                elif re.match(r"^COMPONENTS \d+ ;$", line):
                    section = "COMPONENTS"
                continue
            if line == "END COMPONENTS":
                break
            statement += " " + line
            if not line.endswith(";"):
                continue
            match = re.match(r"^\s*- (\S+) (\S+)(.*);$", statement)
            if not match:
                raise CannotRun(f"{path}: cannot read component '{statement.strip()[:80]}'")
            name, master, rest = match.groups()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            layout["components"][plain(name)] = (master, place.groups() if place else None)
            statement = ""
    if layout["units"] is None or layout["die"] is None:
        raise CannotRun(f"{path}: no UNITS or DIEAREA")
    return layout


def pin_position(layout, lef, instance, pin):
    """Where a macro's pin lies, in um, by the macro's placement and orientation"""
    master, place = layout["components"][instance]
    if place is None:
        raise CannotRun(f"{instance} is not placed")
    units = layout["units"]
    x, y, orient = int(place[0]) / units, int(place[1]) / units, place[2]
    width, height = lef[master]["size"]
    px, py = lef[master]["pins"][pin]["centre"]
    if orient == "N":
        return x + px, y + py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FS":
        return x + px, y + height - py
    raise CannotRun(f"{instance} has orientation {orient}")


def cell_centre(layout, lef, instance):
    master, place = layout["components"][instance]
    if place is None:
        raise CannotRun(f"{instance} is not placed")
    width, height = lef[master]["size"]
    units = layout["units"]
    return int(place[0]) / units + width / 2, int(place[1]) / units + height / 2


# Connectivity of a netlist

class Graph:
    """Each instance's kind and output nets, and each net's loads, in one module"""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.kind = {}
        self.outputs = collections.defaultdict(list)
        self.pins = {}
        self.loads = collections.defaultdict(list)
        macro_lef = read_lef(MACRO_LEFS.values())
        for port, direction in module.ports.items():
            if direction != "input":
                self.loads[port].append(("port", port))
        for master, name, pins in module.instances:
            directions = self.directions(master, cells, blocks, macro_lef)
            self.kind[name] = self.kind_of(master, cells, blocks)
            self.pins[name] = (master, pins)
            for pin, nets in pins.items():
                for bit, net in zip(self.pin_bits(pin, nets), nets):
                    if net.startswith("1'b"):
                        continue
                    if directions.get(bit) == "output":
                        self.outputs[name].append(net)
                    elif directions.get(bit) == "input":
                        self.loads[net].append((name, bit))
                    else:
                        raise CannotRun(f"{name} ({master}) has no pin {bit}")

    @staticmethod
    def pin_bits(pin, nets):
        if len(nets) == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]

    @staticmethod
    def directions(master, cells, blocks, macro_lef):
        if master in cells:
            directions = {pin: info["direction"] for pin, info in cells[master]["pins"].items()}
        elif master in macro_lef:
            directions = {pin: info["direction"] for pin, info in macro_lef[master]["pins"].items()}
        elif master in blocks:
            directions = dict(blocks[master].ports)
        else:
            raise CannotRun(f"no view of {master}")
        return directions

    @staticmethod
    def kind_of(master, cells, blocks):
        if master in blocks:
            return "block"
        if master in MACRO_LEFS:
            return "macro"
        cell = cells[master]
        if cell["physical"]:
            return "physical"
        if cell["clock_gate"]:
            return "gate"
        if cell["ff"] or cell["latch"]:
            return "flop"
        return "comb"

    def reach(self, nets):
        """Pins where the nets' combinational fan-out ends: (instance or 'port', pin)"""
        seen = set()
        queue = list(nets)
        ends = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, ()):
                if instance != "port" and self.kind[instance] == "comb":
                    queue.extend(self.outputs[instance])
                else:
                    ends.add((instance, pin))
        return ends

    def names_like(self, pattern):
        return [name for name in self.kind if re.search(pattern, name)]


def register_depths(graph, start_nets, is_target, limit=8):
    """Registers before each target reached from the start nets through D pins, and the
    registers on those paths by their depth. A register that holds its own value adds
    no stage, and the search stops at a target."""
    reached = collections.defaultdict(set)
    parents = collections.defaultdict(set)

    def is_data(instance, pin):
        return instance != "port" and graph.kind[instance] == "flop" and pin == "D"

    frontier = set()
    for instance, pin in graph.reach(start_nets):
        if is_target(instance, pin):
            reached[(instance, pin)].add(0)
        elif is_data(instance, pin):
            frontier.add(instance)
    depth = 1
    while frontier and depth <= limit:
        following = set()
        for flop in frontier:
            for instance, pin in graph.reach(graph.outputs[flop]):
                if is_target(instance, pin):
                    reached[(instance, pin)].add(depth)
                    parents[((instance, pin), depth)].add((flop, depth))
                elif is_data(instance, pin) and instance != flop:
                    following.add(instance)
                    parents[(instance, depth + 1)].add((flop, depth))
        frontier = following
        depth += 1

    # Walk back from the targets
    on_way = collections.defaultdict(set)
    stack = [(target, depth) for target, depths in reached.items() for depth in depths]
    while stack:
        for flop, depth in parents.get(stack.pop(), ()):
            if flop not in on_way[depth]:
                on_way[depth].add(flop)
                stack.append((flop, depth))
    return reached, on_way


def group(names):
    """Register names without their bit indices, with counts"""
    counts = collections.Counter(re.sub(r"\[\d+\](?=[^\[]*$)", "[*]", re.sub(r"\$.*$", "", name)) for name in names)
    return ", ".join(f"{name} ({count})" for name, count in sorted(counts.items()))


# Checks

def check_utilization(start_def, lef):
    layout = read_def(start_def)
    units = layout["units"]
    rows = layout["rows"]
    if not rows:
        raise CannotRun(f"{start_def} has no rows")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cell_area = macro_area = 0.0
    for name, (master, _) in layout["components"].items():
        if master not in lef:
            raise CannotRun(f"no LEF for {master} of {name}")
        width, height = lef[master]["size"]
        if lef[master]["class"].startswith("BLOCK"):
            macro_area += width * height
        elif not cell_library.PHYSICAL.match(master):
            cell_area += width * height
    utilization = cell_area / (core_area - macro_area)
    verdict("utilization", abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
            f"{100 * utilization:.2f}% at the start of placement ({cell_area:.0f} um2 of cells over "
            f"{core_area:.0f} um2 of core less {macro_area:.0f} um2 of macros), planned {100 * START_UTILIZATION:.0f}%")
    figure("start_utilization_pct", f"{100 * utilization:.2f}")


def check_channels(top_layout, part_lef):
    units = top_layout["units"]
    height = part_lef["srs_part"]["size"][1]
    boxes = {}
    for name in PARTITIONS:
        if name not in top_layout["components"] or top_layout["components"][name][1] is None:
            raise CannotRun(f"{name} is not placed in the top")
        place = top_layout["components"][name][1]
        boxes[name] = (int(place[0]) / units, int(place[1]) / units)
    widths = {}
    for side, north, south in (("west", "u_part_nw", "u_part_sw"), ("east", "u_part_ne", "u_part_se")):
        widths[side] = boxes[north][1] - (boxes[south][1] + height)
        if boxes[north][0] != boxes[south][0]:
            raise CannotRun(f"{north} and {south} do not stand one above the other")
    ok = all(0 <= width <= CHANNEL_UM for width in widths.values())
    verdict("channels", ok, ", ".join(f"{side} {width:.3f} um" for side, width in widths.items())
            + f" between north and south partitions, at most {CHANNEL_UM:g} um")
    figure("channel_um", f"{max(widths.values()):.3f}")


def check_slvt(part_module, top_module, plan_share):
    def count(module):
        cells = [master for master, _, _ in module.instances
                 if cell_library.flavour(master) and not cell_library.PHYSICAL.match(master)]
        return sum(1 for master in cells if cell_library.flavour(master) == "SL"), len(cells)
    part_slvt, part_cells = count(part_module)
    top_slvt, top_cells = count(top_module)
    all_slvt = top_slvt + len(PARTITIONS) * part_slvt
    all_cells = top_cells + len(PARTITIONS) * part_cells
    shares = {"partition": (part_slvt, part_cells), "top": (top_slvt, top_cells), "all": (all_slvt, all_cells)}
    ok = all(slvt <= SLVT_SHARE * cells for slvt, cells in shares.values())
    verdict("slvt", ok, "; ".join(f"{level} {slvt} of {cells} cells ({100 * slvt / cells:.1f}%)"
                                  for level, (slvt, cells) in shares.items())
            + f", at most {100 * SLVT_SHARE:.0f}% each")
    figure("slvt_pct", f"{100 * max(slvt / cells for slvt, cells in shares.values()):.1f}")
    # The release's plan allows less than the mission does
    ok = all(slvt <= plan_share * cells for slvt, cells in shares.values())
    verdict("slvt_plan", ok, f"at most {100 * plan_share:g}% SLVT at each level, the plan's ceiling; "
            + ", ".join(f"{level} {100 * slvt / cells:.1f}%" for level, (slvt, cells) in shares.items()))


def read_map(path):
    chains = collections.defaultdict(list)
    with open(need(path)) as file:
        if file.readline().rstrip("\n") != "chain\torder\tflop":
            raise CannotRun(f"{path} has no chain, order and flop columns")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or int(fields[1]) != len(chains[int(fields[0])]):
                raise CannotRun(f"{path} line {number}: cannot read '{line.strip()}'")
            chains[int(fields[0])].append(plain(fields[2]))
    return chains


def scan_step(graph, net, ports_only=False):
    """Scan inputs and scan ports that a net reaches through buffers and inverters, or
    through any gate when only the scan outputs are sought"""
    seen = set()
    queue = [net]
    ends = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in graph.loads.get(current, ()):
            if instance == "port":
                if pin.startswith("scan_out["):
                    ends.add(("port", pin))
                continue
            kind = graph.kind[instance]
            if kind == "comb":
                master = graph.pins[instance][0]
                if ports_only or re.match(r"(BUF|INV|CKINV|HB)", master):
                    queue.extend(graph.outputs[instance])
            elif kind == "flop" and pin == "SI" and not ports_only:
                ends.add((instance, pin))
            elif kind == "block" and re.match(r"scan_in\[\d+\]$", pin) and not ports_only:
                ends.add((instance, pin))
    return ends


def chain_difference(traced, mapped):
    """Where a traced chain first leaves its map, or None"""
    if traced == mapped:
        return None
    for order, (flop, planned) in enumerate(zip(traced, mapped)):
        if flop != planned:
            return f"flop {order} is {flop} in the netlist and {planned} in the map"
    return f"{len(traced)} flops in the netlist and {len(mapped)} in the map"


def trace_chain(graph, port):
    """Flops of the chain from a scan input port, and where it ends"""
    flops = []
    net = port
    for _ in range(100000):
        ends = scan_step(graph, net)
        if not ends:
            ends = scan_step(graph, net, ports_only=True)
        if len(ends) != 1:
            return flops, f"{len(ends)} ways on from {flops[-1] if flops else port}"
        instance, pin = ends.pop()
        if instance == "port":
            return flops, pin
        if graph.kind[instance] == "block":
            return flops, f"{instance}/{pin}"
        flops.append(instance)
        net = graph.outputs[instance][0]
    return flops, "no end"


def check_scan(part_graph, top_graph, part_map, top_map):
    problems = []
    longest = 0
    # The partition's chains, port by port, against its map
    for chain in range(PART_CHAINS):
        flops, end = trace_chain(part_graph, f"scan_in[{chain}]")
        longest = max(longest, len(flops))
        if end != f"scan_out[{chain}]":
            problems.append(f"partition chain {chain} ends at {end}")
        elif chain_difference(flops, part_map.get(chain, [])):
            problems.append(f"partition chain {chain}: {chain_difference(flops, part_map.get(chain, []))}")

    # The top: partition chains pass straight through, spine chains stay in the spine
    spine_chains = 0
    for port in sorted((port for port in top_graph.module.ports if re.match(r"scan_in\[\d+\]$", port)),
                       key=lambda name: int(re.search(r"\d+", name).group())):
        chain = int(re.search(r"\d+", port).group())
        flops, end = trace_chain(top_graph, port)
        if chain < len(PARTITIONS) * PART_CHAINS:
            partition = PARTITIONS[chain // PART_CHAINS]
            wanted = f"{partition}/scan_in[{chain % PART_CHAINS}]"
            if flops or end != wanted:
                problems.append(f"top chain {chain} reaches {end} after {len(flops)} spine flops, not {wanted}")
                continue
            back = scan_step(top_graph, top_graph.pins[partition][1]["scan_out"][
                PART_CHAINS - 1 - chain % PART_CHAINS], ports_only=True)
            if back != {("port", f"scan_out[{chain}]")}:
                problems.append(f"{partition}/scan_out[{chain % PART_CHAINS}] reaches {sorted(back)}")
        else:
            spine_chains += 1
            longest = max(longest, len(flops))
            if end != f"scan_out[{chain}]":
                problems.append(f"spine chain {chain} ends at {end}")
            elif chain_difference(flops, top_map.get(chain, [])):
                problems.append(f"spine chain {chain}: {chain_difference(flops, top_map.get(chain, []))}")
    masters = {top_graph.pins[name][0] for name in PARTITIONS}
    if masters != {"srs_part"}:
        problems.append(f"the partitions are {sorted(masters)}")
    if longest > CHAIN_FLOPS:
        problems.append(f"a chain of {longest} flops")
    verdict("scan_chains", not problems, "; ".join(problems[:6]) if problems else
            f"{PART_CHAINS} partition chains and {spine_chains} spine chains traced as mapped, at most {longest} "
            f"flops, none across a partition edge, and all four partitions one srs_part netlist, so one chain order")
    figure("scan_longest_chain", longest)


def check_reference(part_graph, top_graph):
    # The partition: from its reference port to the multiplier operand registers
    operand = set(part_graph.names_like(OPERAND_REGISTER))
    if not operand:
        raise CannotRun("no multiplier operand register in the partition")
    ports = [port for port in part_graph.module.ports if port.startswith("ref_data[")]
    inside, inside_way = register_depths(part_graph, ports, lambda instance, pin: instance in operand and pin == "D")
    inside_depths = {depth for depths in inside.values() for depth in depths}
    problems = []
    if {instance for instance, _ in inside} != operand:
        problems.append(f"{len(operand) - len(inside)} of {len(operand)} operand registers not reached from ref_data")

    # The top: from the reference macros' read data to each partition's reference pins
    macros = top_graph.names_like(REFERENCE_MACROS)
    if not macros:
        raise CannotRun("no reference macro in the top")
    starts = [net for macro in macros for net in top_graph.outputs[macro]]
    outside, outside_way = register_depths(
        top_graph, starts, lambda instance, pin: instance in PARTITIONS and pin.startswith("ref_data["))
    totals = {}
    feeders = {}
    for partition in PARTITIONS:
        depths = {depth for (instance, _), found in outside.items() if instance == partition for depth in found}
        totals[partition] = sorted({outer + inner + 1 for outer in depths for inner in inside_depths})
        pins = sum(1 for instance, _ in outside if instance == partition)
        if pins != len(ports):
            problems.append(f"{partition}: {pins} of {len(ports)} reference pins reached")
        feeders[partition] = set()
    for depth, flops in outside_way.items():
        for flop in flops:
            for instance, pin in top_graph.reach(top_graph.outputs[flop]):
                if instance in PARTITIONS:
                    feeders[instance].add(flop)
    shared = [flop for partition in PARTITIONS for flop in feeders[partition]
              if sum(flop in feeders[other] for other in PARTITIONS) > 1]
    if shared:
        problems.append(f"{len(set(shared))} spine registers drive more than one partition")
    if any(total != [REFERENCE_STAGES] for total in totals.values()):
        problems.append(", ".join(f"{partition} {total}" for partition, total in totals.items()))
    outer = max(outside_way, default=0)
    for depth in sorted(outside_way):
        print(f"      stage {depth} in the spine: {group(outside_way[depth])}")
    for depth in sorted(inside_way):
        print(f"      stage {outer + depth} in the partition: {group(inside_way[depth])}")
    print(f"      stage {outer + max(inside_way, default=0) + 1} in the partition: {group(operand)}")
    verdict("reference_stages", not problems, "; ".join(problems) if problems else
            f"{REFERENCE_STAGES} register stages from the reference macros to the multiplier operand registers "
            f"in all four partitions, through a spine output register of each partition's own")
    worst = max((total[-1] for total in totals.values() if total), default=0)
    figure("reference_stages", worst)


def check_sram_reads(level, graph, layout, lef):
    """Every macro output reaches registers through gates alone. A read register outside the
    macro's own collar is a functional one, and must lie near the pins of a macro that feeds it."""
    problems = []
    feeders = collections.defaultdict(set)
    strips = {}
    macros = sorted(name for name, kind in graph.kind.items() if kind == "macro")
    for name in macros:
        master, pins = graph.pins[name]
        collar = name.rsplit(".", 1)[0] + "."
        places = []
        functional = 0
        for pin, nets in pins.items():
            for bit, net in zip(Graph.pin_bits(pin, nets), nets):
                places.append(pin_position(layout, lef, name, bit))
                if lef[master]["pins"][bit]["direction"] != "output":
                    continue
                ends = graph.reach([net])
                wrong = [(instance, end) for instance, end in ends
                         if instance == "port" or graph.kind[instance] != "flop" or end != "D"]
                if wrong:
                    problems.append(f"{name}/{bit} reaches {wrong[0][0]}/{wrong[0][1]}")
                for instance, _ in ends:
                    if instance != "port" and not instance.startswith(collar):
                        feeders[instance].add(name)
                        functional += 1
        if not functional:
            problems.append(f"{name} feeds no read register")
        strips[name] = (min(x for x, _ in places), min(y for _, y in places),
                        max(x for x, _ in places), max(y for _, y in places))

    # Bank select registers: those of the macros' own unit whose outputs reach a read
    # register's D pin through gates
    selects = collections.defaultdict(set)
    units = {re.sub(r"\.(g_macro|gen_bank)\[.*$", ".", name) for name in macros}
    for register, kind in graph.kind.items():
        if kind != "flop" or register in feeders or not any(register.startswith(unit) for unit in units):
            continue
        for instance, pin in graph.reach(graph.outputs[register]):
            if pin == "D" and instance in feeders:
                selects[register] |= feeders[instance]
    if not selects:
        problems.append("no bank select register found")

    # Distance from each read and bank select register to the pins of the nearest macro
    # that it serves
    distances = []
    for register, sources in list(feeders.items()) + list(selects.items()):
        x, y = cell_centre(layout, lef, register)
        distance, macro = min((max(0.0, strip[0] - x, x - strip[2]) + max(0.0, strip[1] - y, y - strip[3]), name)
                              for name, strip in ((name, strips[name]) for name in sources))
        distances.append((distance, register, macro))
    distances.sort(reverse=True)
    farthest = distances[0] if distances else (0.0, "", "")
    beyond = sum(distance > BESIDE_UM for distance, _, _ in distances)
    print(f"      {len(feeders)} read and {len(selects)} bank select registers, {beyond} farther than "
          f"{BESIDE_UM:g} um; the five farthest:")
    for distance, register, macro in distances[:5]:
        print(f"      {distance:5.1f} um  {register} from {macro}")
    if farthest[0] > BESIDE_UM:
        problems.append(f"{farthest[1]} lies {farthest[0]:.1f} um from the pins of {farthest[2]}")
    ok = not problems and bool(macros)
    verdict(f"sram_reads_{level}", ok, "; ".join(problems[:4]) if problems else
            f"every read pin of {len(macros)} macros reaches register D pins through gates alone; "
            f"{len(feeders)} read registers: {group(feeders)}; {len(selects)} bank select registers: "
            f"{group(selects)}; the farthest lies {farthest[0]:.1f} um from "
            f"the pins of its nearest macro ({farthest[1]}), at most {BESIDE_UM:g} um")
    figure(f"sram_register_distance_{level}_um", f"{farthest[0]:.1f}")


def ir_drops(path, layout):
    """Static drop of each rail in a sign-off report, in per cent of the supply; the report
    must be of the layout given"""
    with open(need(path)) as file:
        report = json.load(file)
    with open(need(layout), "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    judged = report.get("inputs", {}).get(layout)
    if judged != digest:
        raise CannotRun(f"{path} judged {'another' if judged else 'no'} {layout}; run sign-off on this layout first")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise CannotRun(f"{path} gives no drop of any rail")
    return drops


def check_ir(part_report, top_report, part_def, top_def):
    part = ir_drops(part_report, part_def)
    top = ir_drops(top_report, top_def)
    if set(part) != set(top):
        raise CannotRun(f"the partition has rails {sorted(part)} and the top {sorted(top)}")
    totals = {rail: part[rail] + top[rail] for rail in part}
    verdict("ir_drop", max(totals.values()) <= IR_DROP_PCT,
            "; ".join(f"{rail} {part[rail]:.2f}% in the partition and {top[rail]:.2f}% at the top, "
                      f"{totals[rail]:.2f}% in all" for rail in sorted(totals)) + f", at most {IR_DROP_PCT}% a rail")
    figure("ir_drop_pct", f"{max(totals.values()):.2f}")


def spare_count(layout_path):
    count = 0
    in_components = False
    with open(layout_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                return count
            elif in_components and line.lstrip().startswith("- "):
                if plain(line.split()[1]).startswith(SPARE_PREFIX):
                    count += 1
    raise CannotRun(f"{layout_path} has no complete COMPONENTS section")


def check_recovery(level, report_path, layout_path):
    with open(need(report_path)) as handle:
        figures = json.load(handle)["figures"]
    for key in ("placed_cells", "synth_cells"):
        if key not in figures:
            raise CannotRun(f"{report_path} gives no {key}")
    spares = spare_count(need(layout_path))
    added = figures["placed_cells"] - figures["synth_cells"] - spares
    verdict(f"cells_added_{level}", added <= CELLS_ADDED_MAX[level],
            f"{added} cells added by the layout ({figures['placed_cells']} placed, {figures['synth_cells']} "
            f"from synthesis, {spares} spare cells left out), at most {CELLS_ADDED_MAX[level]}")
    figure(f"cells_added_{level}", added)
    figure(f"spare_cells_{level}", spares)


def run(name, check, *arguments):
    try:
        check(*arguments)
    except (CannotRun, OSError, ValueError, KeyError, netlist.NetlistError, cell_library.LibertyError) as error:
        verdict(name, False, f"cannot run: {error}")


def main():
    parser = argparse.ArgumentParser(description="targets of the placed and routed levels")
    parser.add_argument("--part-start-def", required=True, help="partition DEF at the start of placement")
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-lef", required=True, help="the partition's abstract")
    parser.add_argument("--part-map", required=True)
    parser.add_argument("--top-map", required=True)
    parser.add_argument("--part-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--slvt-plan-pct", type=float, default=5.0,
                        help="the release plan's SLVT ceiling at each level, in per cent")
    arguments = parser.parse_args()

    lefs = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    try:
        lef = read_lef(lefs + list(MACRO_LEFS.values()))
        part_lef = read_lef([arguments.part_lef])
    except (CannotRun, OSError) as error:
        print(f"targets: FAIL, cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    print("targets: utilization at the start of placement", flush=True)
    run("utilization", check_utilization, arguments.part_start_def, lef)

    print("targets: layouts and netlists", flush=True)
    graphs = {}
    layouts = {}
    try:
        part_module = netlist.read(need(arguments.part_netlist))["srs_part"]
        top_module = netlist.read(need(arguments.top_netlist))["srs_top"]
        names = {master for module in (part_module, top_module) for master, _, _ in module.instances
                 if cell_library.flavour(master)}
        cells = cell_library.read_cells(names)
        graphs["part"] = Graph(part_module, cells, {})
        graphs["top"] = Graph(top_module, cells, {"srs_part": part_module})
        layouts["part"] = read_def(arguments.part_def)
        layouts["top"] = read_def(arguments.top_def)
    except (CannotRun, OSError, KeyError, netlist.NetlistError, cell_library.LibertyError) as error:
        for name in ("channels", "slvt", "slvt_plan", "scan_chains", "reference_stages", "sram_reads"):
            verdict(name, False, f"cannot run: {error}")
        graphs = None
    if graphs:
        run("channels", check_channels, layouts["top"], part_lef)
        run("slvt", check_slvt, part_module, top_module, arguments.slvt_plan_pct / 100)
        print("targets: scan chains", flush=True)
        run("scan_chains", lambda: check_scan(graphs["part"], graphs["top"], read_map(arguments.part_map),
                                              read_map(arguments.top_map)))
        print("targets: reference broadcast", flush=True)
        run("reference_stages", check_reference, graphs["part"], graphs["top"])
        print("targets: SRAM reads", flush=True)
        run("sram_reads_part", check_sram_reads, "part", graphs["part"], layouts["part"], lef)
        run("sram_reads_top", check_sram_reads, "top", graphs["top"], layouts["top"], lef)

    print("targets: static drop", flush=True)
    run("ir_drop", check_ir, arguments.part_report, arguments.top_report, arguments.part_def, arguments.top_def)

    print("targets: recovery against release 1.2", flush=True)
    run("cells_added_part", check_recovery, "part", arguments.part_report, arguments.part_def)
    run("cells_added_top", check_recovery, "top", arguments.top_report, arguments.top_def)

    passed = sum(results) - len(misses)
    print(f"{passed} passed, {len(misses)} listed misses, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
