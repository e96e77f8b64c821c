# Kit cells as their Liberty describes them

import glob
import gzip
import os
import re

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


def flavour(cell):
    """Threshold flavour of a kit cell (R, L or SL), or None for another cell"""
    match = CELL_NAME.match(cell)
    return match.group(1) if match else None


def liberty_files(vt, corner):
    """The corner's Liberty of one flavour, the first file of each group as the flow takes it"""
    files = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")))
        if not found:
            raise LibertyError(f"no {group} Liberty of {vt} at {corner} in {LIB_DIR}")
        files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def cell_blocks(text, wanted):
    """Text of each wanted cell's group, found by its braces"""
    blocks = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_close < 0:
                raise LibertyError(f"cell {name} does not end")
            if 0 <= next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        blocks[name] = text[match.end():position - 1]
    return blocks


def parse_group(tokens, start):
    """Statements from tokens[start] to the closing brace: attributes and groups"""
    attributes = {}
    groups = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return attributes, groups, index + 1
        if token in (";", "\n"):
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            # A simple attribute ends at a semicolon or at the end of its line
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "\n"):
                end += 1
            attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index + 2)
            arguments = [value.strip('"') for value in tokens[index + 2:end] if value not in (",", "\n")]
            index = end + 1
            while index < len(tokens) and tokens[index] == "\n":
                index += 1
            if index < len(tokens) and tokens[index] == "{":
                inner_attributes, inner_groups, index = parse_group(tokens, index + 1)
                groups.append((token, arguments, inner_attributes, inner_groups))
            else:
                attributes.setdefault(token, arguments)
        else:
            raise LibertyError(f"cannot read the statement at '{token} {following}'")
    return attributes, groups, index


def describe(name, block):
    """Pins, flip-flop and clock gate of one cell"""
    text = re.sub(r"/\*.*?\*/", " ", block.replace("\\\n", " "), flags=re.S)
    attributes, groups, _ = parse_group(TOKEN.findall(text), 0)
    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": False,
            "clock_gate": attributes.get("clock_gating_integrated_cell")}
    for kind, arguments, inner, _ in groups:
        if kind == "pin":
            for pin in arguments:
                cell["pins"][pin] = {
                    "direction": inner.get("direction", ""),
                    "function": inner.get("function"),
                    "gate_role": next((role for role in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                                         "clock_gate_test_pin", "clock_gate_out_pin")
                                       if inner.get(role) == "true"), None),
                }
        elif kind == "ff":
            cell["ff"] = dict(inner, variables=arguments)
        elif kind == "latch":
            cell["latch"] = dict(inner, variables=arguments)
        elif kind == "statetable":
            cell["statetable"] = True
    return cell


def read_cells(names, corner="SS"):
    """Descriptions of the named kit cells; fill, tap and decap cells have no Liberty and no pins"""
    cells = {}
    by_flavour = {}
    for name in names:
        if PHYSICAL.match(name):
            cells[name] = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": False,
                           "clock_gate": None, "physical": True}
            continue
        vt = flavour(name)
        if vt is None:
            raise LibertyError(f"{name} is not a kit cell")
        by_flavour.setdefault(FLAVOURS[vt], set()).add(name)
    for vt, wanted in sorted(by_flavour.items()):
        for path in liberty_files(vt, corner):
            for name, block in cell_blocks(read_text(path), wanted - cells.keys()).items():
                cells[name] = describe(name, block)
                cells[name]["physical"] = False
    missing = sorted(set(names) - cells.keys())
    if missing:
        raise LibertyError(f"no Liberty for {', '.join(missing[:5])}")
    return cells


def outputs(cell):
    return [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]


def inputs(cell):
    return [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
