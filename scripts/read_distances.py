#!/usr/bin/env python3
"""Distance of each SRAM read and bank select register to its macro's pins"""

import argparse
import collections
import os
import sys

import cell_library
import check_targets
import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--def", dest="layout", required=True, help="a placed or routed DEF of the level")
    parser.add_argument("--module", default="srs_part")
    arguments = parser.parse_args()

    # Read the netlist as the target check does
    lefs = [os.path.join(check_targets.LEF_DIR, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lef = check_targets.read_lef(lefs + list(check_targets.MACRO_LEFS.values()))
    module = netlist.read(arguments.netlist)[arguments.module]
    names = {master for master, _, _ in module.instances if cell_library.flavour(master)}
    graph = check_targets.Graph(module, cell_library.read_cells(names), {})
    layout = check_targets.read_def(arguments.layout)

    # Registers that each macro's read pins reach, and its pin strip
    feeders = collections.defaultdict(set)
    strips = {}
    for name in sorted(instance for instance, kind in graph.kind.items() if kind == "macro"):
        master, pins = graph.pins[name]
        collar = name.rsplit(".", 1)[0] + "."
        places = []
        for pin, nets in pins.items():
            for bit, net in zip(check_targets.Graph.pin_bits(pin, nets), nets):
                places.append(check_targets.pin_position(layout, lef, name, bit))
                if lef[master]["pins"][bit]["direction"] != "output":
                    continue
                for instance, _ in graph.reach([net]):
                    if instance != "port" and not instance.startswith(collar):
                        feeders[instance].add(name)
        strips[name] = (min(x for x, _ in places), min(y for _, y in places),
                        max(x for x, _ in places), max(y for _, y in places))

    # Distance of each register to the nearest macro that feeds it
    by_macro = collections.defaultdict(list)
    for register, sources in feeders.items():
        x, y = check_targets.cell_centre(layout, lef, register)
        distance, macro = min((max(0.0, strip[0] - x, x - strip[2]) + max(0.0, strip[1] - y, y - strip[3]), name)
                              for name, strip in ((name, strips[name]) for name in sources))
        by_macro[macro].append(distance)

    print(f"{'macro':48s} {'registers':>9s} {'farthest':>9s} {'over 15':>8s} {'over 20':>8s}")
    for macro, distances in sorted(by_macro.items()):
        print(f"{macro:48s} {len(distances):9d} {max(distances):9.1f} {sum(d > 15 for d in distances):8d} "
              f"{sum(d > 20 for d in distances):8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
