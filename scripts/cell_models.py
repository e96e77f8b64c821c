#!/usr/bin/env python3
# Simulation models of the kit cells that netlists use, from Liberty

import argparse
import re
import sys

import cell_library

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S", re.M)


def expression(function):
    """A Liberty function as a Verilog expression"""
    text = function.strip()
    if re.search(r"[^\w\s!*&+|^()']", text):
        raise cell_library.LibertyError(f"cannot read the function '{function}'")
    text = re.sub(r"(\w+)'", r"!\1", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text))
    if re.search(r"\w\s+\w|\)\s+\w|\w\s+\(", text):
        raise cell_library.LibertyError(f"cannot read the implicit AND in '{function}'")
    return f"({text})"


def flop_model(cell, lines):
    ff = cell["ff"]
    state, complement = ff["variables"]
    clock = ff["clocked_on"]
    if not re.fullmatch(r"\w+", clock):
        raise cell_library.LibertyError(f"{cell['name']}: cannot read the clock '{clock}'")
    # Keep the complement only where an output reads it
    functions = " ".join(info["function"] or "" for info in cell["pins"].values())
    pair = [(state, "")]
    if re.search(rf"\b{complement}\b", functions):
        pair.append((complement, "~"))
    for variable, _ in pair:
        lines.append(f"  reg {variable};")

    # Asynchronous clear and preset act on their level, both together as the
    # cell's variables say
    events = [f"posedge {clock}"]
    if "clear" in ff:
        lines.append(f"  wire clear_on = {expression(ff['clear'])};")
        events.append("posedge clear_on")
    if "preset" in ff:
        lines.append(f"  wire preset_on = {expression(ff['preset'])};")
        events.append("posedge preset_on")
    both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}
    lines.append(f"  always @({' or '.join(events)}) begin")
    branches = []
    if "clear" in ff and "preset" in ff:
        first = both.get(ff.get("clear_preset_var1", "X"), "1'bx")
        second = both.get(ff.get("clear_preset_var2", "X"), "1'bx")
        branches.append(("clear_on && preset_on", first, second))
    if "clear" in ff:
        branches.append(("clear_on", "1'b0", "1'b1"))
    if "preset" in ff:
        branches.append(("preset_on", "1'b1", "1'b0"))
    keyword = "if"
    for condition, value, other in branches:
        lines.append(f"    {keyword} ({condition}) begin")
        for variable, level in zip(pair, (value, other)):
            lines.append(f"      {variable[0]} <= {level};")
        lines.append("    end")
        keyword = "else if"
    if branches:
        lines.append("    else begin")
    indent = "      " if branches else "    "
    for variable, invert in pair:
        lines.append(f"{indent}{variable} <= {invert}{expression(ff['next_state'])};")
    if branches:
        lines.append("    end")
    lines.append("  end")


def clock_gate_model(cell, lines):
    """Latch the enable while the clock is low; precontrol puts the test pin before the latch"""
    roles = {info["gate_role"]: pin for pin, info in cell["pins"].items() if info["gate_role"]}
    if cell["clock_gate"] not in ("latch_posedge", "latch_posedge_precontrol") or len(roles) < 3:
        raise cell_library.LibertyError(f"{cell['name']}: cannot model the clock gate {cell['clock_gate']}")
    clock = roles["clock_gate_clock_pin"]
    enable = roles["clock_gate_enable_pin"]
    test = roles.get("clock_gate_test_pin")
    opened = f"{enable} | {test}" if test else enable
    lines.append("  reg open_q;")
    lines.append(f"  always @({clock} or {enable}{' or ' + test if test else ''}) begin")
    lines.append(f"    if (!{clock}) begin")
    lines.append(f"      open_q = {opened};")
    lines.append("    end")
    lines.append("  end")
    lines.append(f"  assign {roles['clock_gate_out_pin']} = {clock} & open_q;")


def model(cell):
    pins = cell["pins"]
    ports = [f"input wire {pin}" for pin in cell_library.inputs(cell)]
    ports += [f"output wire {pin}" for pin in cell_library.outputs(cell)]
    lines = ["/* verilator tracing_on */", f"module {cell['name']} ({', '.join(ports)});", "/* verilator tracing_off */"]
    if cell["clock_gate"]:
        clock_gate_model(cell, lines)
    elif cell["latch"] or cell["statetable"]:
        raise cell_library.LibertyError(f"{cell['name']}: no model for a latch or a state table")
    else:
        if cell["ff"]:
            flop_model(cell, lines)
        for pin in cell_library.outputs(cell):
            function = pins[pin]["function"]
            if function is None:
                raise cell_library.LibertyError(f"{cell['name']}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(netlists, out, corner="SS", extra=()):
    """Write a model of every kit cell that the netlists instantiate, and of the extra
    cells named, and give their number"""
    names = set(extra)
    for path in netlists:
        with open(path) as file:
            names.update(INSTANCE.findall(file.read()))
    cells = cell_library.read_cells(names, corner)
    text = [model(cells[name]) for name in sorted(names)]
    with open(out, "w") as file:
        # Trace each cell's pins and nothing inside it: power analysis takes
        # the activity of the pins
        file.write("`timescale 1ns/1ps\n")
        file.write("\n\n".join(text) + "\n")
    return len(names)


def main():
    parser = argparse.ArgumentParser(description="simulation models of the kit cells in netlists")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", default="SS")
    arguments = parser.parse_args()
    try:
        count = write_models(arguments.netlists, arguments.out, arguments.corner)
    except (OSError, cell_library.LibertyError) as error:
        print(f"cell models: FAIL, {error}")
        return 1
    print(f"cell models: {count} kit cells of {len(arguments.netlists)} netlists in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
