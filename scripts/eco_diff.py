#!/usr/bin/env python3
"""ECO netlist difference: the edits that turn a routed netlist into one
that computes what a newly synthesized netlist computes.

Every net of both netlists gets a signature: its value under the same
random words on the registers' outputs, the macros' outputs and the input
ports. The scan test inputs get words of their own too, so that no net of
the scan logic is ever taken for a functional one. An endpoint (a
register's data input, a macro's input or an output port other than the
scan outputs, which the layout adds) whose
signature differs between the two netlists needs new logic. The edits reuse
every routed net that already carries a wanted signature, move a change up
through buffers and inverters so that buffer trees stay, rewire a gate in
place where the new netlist has the same function there, and copy the new
netlist's gates only for what is left. Gates left without loads are removed.
The edited netlist is simulated again and must match the new one at every
endpoint, or the script fails. Equivalence is then proved by sign-off.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 512
MASK = (1 << WIDTH) - 1
INSERTED_PORTS = ("scan_out",)
EDIT_PREFIX = "eco12_"


# Liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|[01]|\S", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token in pins or token in ("0", "1", "(", "!")
        if previous in ("operand", ")") and operand_start:
            raise ValueError(f"implicit operator in '{text}'")
        if token in pins:
            out.append(f"v[{pins.index(token)}]")
            previous = "operand"
        elif token == "1":
            out.append("M")
            previous = "operand"
        elif token == "0":
            out.append("0")
            previous = "operand"
        elif token == "!":
            out.append("~")
            previous = "!"
        elif token in ("*", "&"):
            out.append("&")
            previous = "op"
        elif token in ("+", "|"):
            out.append("|")
            previous = "op"
        elif token == "^":
            out.append("^")
            previous = "op"
        elif token == "(":
            out.append("(")
            previous = "("
        elif token == ")":
            out.append(")")
            previous = ")"
        else:
            raise ValueError(f"cannot read '{token}' in '{text}'")
    code = "lambda v, M: (" + " ".join(out) + ") & M"
    return eval(code)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                next_open = text.find("{", index)
                next_close = text.find("}", index)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            body = text[start:index]
            if name in cells:
                continue
            cells[name] = parse_cell(name, body)
    return cells


def swappable_classes(cell):
    """Groups of input pins that can trade nets without changing the cell's function."""
    inputs = cell["inputs"]
    count = len(inputs)
    if count < 2 or cell["sequential"] or count > 8:
        return [[pin] for pin in inputs]
    size = 1 << count
    mask = (1 << size) - 1
    columns = [leaf_pattern(count, index) for index in range(count)]
    tables = {out: function(columns, mask) for out, function in cell["functions"].items()}
    parent = list(range(count))

    def find(index):
        while parent[index] != index:
            index = parent[index]
        return index
    for first in range(count):
        for second in range(first + 1, count):
            swapped = list(columns)
            swapped[first], swapped[second] = columns[second], columns[first]
            if all(function(swapped, mask) == tables[out] for out, function in cell["functions"].items()):
                parent[find(second)] = find(first)
    groups = defaultdict(list)
    for index, pin in enumerate(inputs):
        groups[find(index)].append(pin)
    return list(groups.values())


def parse_cell(name, body):
    sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) or \
        "clock_gating_integrated_cell" in body
    directions = {}
    functions = {}
    widths = {}
    for kind, pin in re.findall(r"\n\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
        group = re.search(r"\n\s*" + kind + r"\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{", body)
        chunk = body[group.end():]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
        if direction and pin not in directions:
            directions[pin] = direction.group(1)
        function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", chunk, re.S)
        if function and not sequential:
            functions[pin] = function.group(1)
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", chunk)
            widths[pin] = bus_type.group(1) if bus_type else None
    if name.startswith("TIEHI") or name.startswith("TIELO"):
        sequential = False
        functions = {pin: ("1" if name.startswith("TIEHI") else "0")
                     for pin, d in directions.items() if d == "output"}
    inputs = sorted(p for p, d in directions.items() if d == "input")
    outputs = sorted(p for p, d in directions.items() if d == "output")
    compiled = {}
    if not sequential:
        for pin in outputs:
            if pin not in functions:
                sequential = True
                break
        else:
            for pin in outputs:
                compiled[pin] = compile_function(functions[pin], inputs)
    return {"inputs": inputs, "outputs": outputs, "sequential": sequential,
            "functions": compiled, "texts": functions, "directions": directions}


# Verilog

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_top(text, separator):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.order = []
        self.read(path)

    def read(self, path):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        statements = self.statements(body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in declaration.group(5).split(","):
                    name = clean(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        self.widths[name] = (high, low)
                        bits = [f"{name}[{i}]" for i in range(high, low - 1, -1)] if high >= low else \
                            [f"{name}[{i}]" for i in range(high, low + 1)]
                    else:
                        bits = [name]
                    if kind != "wire":
                        for bit in bits:
                            self.ports[bit] = kind
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"eco: FAIL, {path} holds an assign, which this script does not read")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco: FAIL, cannot read the statement '{statement[:80]}' of {path}")
            master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for connection in split_top(connections, ","):
                connection = connection.strip()
                if not connection:
                    continue
                pin_match = re.match(r"\.(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", connection, re.S)
                if not pin_match:
                    raise SystemExit(f"eco: FAIL, cannot read the connection '{connection}' of {name}")
                pin = clean(pin_match.group(1))
                nets = self.expand(pin_match.group(2).strip())
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.instances[name] = {"master": master, "pins": pins}
            self.order.append(name)

    def statements(self, body):
        out = []
        current = []
        escaped = False
        for char in body:
            if escaped:
                current.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                current.append(char)
                continue
            if char == ";":
                out.append("".join(current))
                current = []
            else:
                current.append(char)
        out.append("".join(current))
        return out

    def expand(self, expression):
        if expression == "":
            return [None]
        if expression.startswith("{"):
            nets = []
            for part in split_top(expression[1:-1], ","):
                nets.extend(self.expand(part.strip()))
            return nets
        constant = re.match(r"(\d+)'b([01]+)$", expression)
        if constant:
            return ["1'b" + bit for bit in constant.group(2)]
        name = clean(expression)
        bit = re.match(r"(.*\S)\s*\[(\d+)\]$", name)
        if bit and not name.startswith("\\"):
            return [f"{clean(bit.group(1))}[{bit.group(2)}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


class Graph:
    """A netlist with its cells' directions, drivers, loads and signatures."""

    def __init__(self, netlist, library, macros):
        self.netlist = netlist
        self.library = library
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        self.build()

    def direction(self, master, pin):
        base = pin.split("[")[0]
        if master in self.library:
            return self.library[master]["directions"].get(base)
        if master in self.macros:
            return self.macros[master].get(base)
        return None

    def is_sequential(self, master):
        return master not in self.library or self.library[master]["sequential"]

    def build(self):
        for port, kind in self.netlist.ports.items():
            if kind == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))
        for name in self.netlist.order:
            instance = self.netlist.instances[name]
            master = instance["master"]
            for pin, net in instance["pins"].items():
                if net is None:
                    continue
                direction = self.direction(master, pin)
                if direction is None:
                    raise SystemExit(f"eco: FAIL, no direction for {master}/{pin} ({name})")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco: FAIL, net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def simulate(self, leaf_words):
        values = {}
        for port, kind in self.netlist.ports.items():
            if kind == "input":
                values[port] = leaf_words(("PORT", port))
        for net, (name, pin) in self.driver.items():
            if name != "PORT" and self.is_sequential(self.netlist.instances[name]["master"]):
                values[net] = leaf_words((register_key(name), pin))
        values["1'b0"] = 0
        values["1'b1"] = MASK
        sys.setrecursionlimit(100000)
        for net in list(self.driver):
            if net not in values:
                self.evaluate(net, values)
        self.values = values
        return values

    def evaluate(self, net, values):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in self.driver:
                values[top] = 0
                stack.pop()
                continue
            name, pin = self.driver[top]
            instance = self.netlist.instances[name]
            cell = self.library[instance["master"]]
            waiting = [instance["pins"].get(p) for p in cell["inputs"]
                       if instance["pins"].get(p) is not None and instance["pins"].get(p) not in values]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = [values.get(instance["pins"].get(p), 0) if instance["pins"].get(p) is not None else 0
                      for p in cell["inputs"]]
            for output in cell["outputs"]:
                out_net = instance["pins"].get(output)
                if out_net is not None:
                    values[out_net] = cell["functions"][output](inputs, MASK)
            stack.pop()

    def leaf_of(self, net):
        """The leaf key of a net that no gate of the library drives, else None."""
        if net in ("1'b0", "1'b1"):
            return net
        driver = self.driver.get(net)
        if driver is None:
            return ("UNDRIVEN", net)
        if driver[0] == "PORT":
            return driver
        if self.is_sequential(self.netlist.instances[driver[0]]["master"]):
            return (register_key(driver[0]), driver[1])
        return None

    def support(self, net, limit, gate_limit=4000):
        """The leaves that a net depends on, or None past the limits."""
        cache = self.__dict__.setdefault("supports", {})
        if net in cache:
            return cache[net]
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            leaf = self.leaf_of(top)
            if leaf is not None:
                if leaf not in ("1'b0", "1'b1"):
                    leaves.add(leaf)
                if len(leaves) > limit:
                    cache[net] = None
                    return None
                continue
            if len(seen) > gate_limit:
                cache[net] = None
                return None
            name, _ = self.driver[top]
            instance = self.netlist.instances[name]
            for pin in self.library[instance["master"]]["inputs"]:
                if instance["pins"].get(pin) is not None:
                    stack.append(instance["pins"][pin])
        cache[net] = frozenset(leaves)
        return cache[net]

    def truth(self, net, order):
        """The truth table of a net over the ordered leaves, one bit a row."""
        size = 1 << len(order)
        mask = (1 << size) - 1
        patterns = {leaf: leaf_pattern(len(order), index) for index, leaf in enumerate(order)}
        values = {"1'b0": 0, "1'b1": mask}
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            leaf = self.leaf_of(top)
            if leaf is not None:
                values[top] = patterns.get(leaf, 0) if leaf[0] != "UNDRIVEN" else 0
                stack.pop()
                continue
            name, _ = self.driver[top]
            instance = self.netlist.instances[name]
            cell = self.library[instance["master"]]
            waiting = [instance["pins"][p] for p in cell["inputs"]
                       if instance["pins"].get(p) is not None and instance["pins"][p] not in values]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = [values[instance["pins"][p]] if instance["pins"].get(p) is not None else 0
                      for p in cell["inputs"]]
            for output in cell["outputs"]:
                out_net = instance["pins"].get(output)
                if out_net is not None:
                    values[out_net] = cell["functions"][output](inputs, mask)
            stack.pop()
        return values[net], mask

    def endpoints(self):
        """Data inputs of registers and macros and the output ports, with their nets."""
        points = {}
        for port, kind in self.netlist.ports.items():
            if kind == "output" and port.split("[")[0] not in INSERTED_PORTS:
                points[("PORT", port)] = ("PORT", port)
        for name in self.netlist.order:
            instance = self.netlist.instances[name]
            master = instance["master"]
            if not self.is_sequential(master):
                continue
            for pin, net in instance["pins"].items():
                if self.direction(master, pin) == "input":
                    points[(register_key(name), pin)] = (name, net)
        return points


EXACT_LIMIT = 24
PATTERNS = {}


def leaf_pattern(count, index):
    """Truth table column of leaf index among count leaves: bit r is bit index of r."""
    key = (count, index)
    if key not in PATTERNS:
        size = 1 << count
        if size < 8:
            value = sum(1 << row for row in range(size) if (row >> index) & 1)
        elif index < 3:
            byte = (0xAA, 0xCC, 0xF0)[index]
            value = int.from_bytes(bytes([byte]) * (size // 8), "little")
        else:
            run = 1 << (index - 3)
            chunk = b"\x00" * run + b"\xff" * run
            value = int.from_bytes(chunk * (size // 8 // len(chunk)), "little")
        PATTERNS[key] = value
    return PATTERNS[key]


class Compare:
    """Two nets equal: exactly by truth tables over a support of up to
    EXACT_LIMIT leaves, else by their signatures, which is counted, unless a
    proof is asked for. Signatures alone can take a wide AND for a narrow
    one, since both are nearly always zero under random words."""

    def __init__(self):
        self.probable = 0
        self.exact = 0

    def equal(self, graph_a, net_a, graph_b, net_b, invert=False, exact=True, proven=False):
        value_a = graph_a.values.get(net_a, 0) if net_a is not None else 0
        value_b = graph_b.values.get(net_b, 0) if net_b is not None else 0
        if invert:
            value_b = ~value_b & MASK
        if value_a != value_b:
            return False
        if net_a is None or net_b is None:
            return True
        if not exact:
            self.probable += 1
            return True
        support_a = graph_a.support(net_a, EXACT_LIMIT)
        support_b = graph_b.support(net_b, EXACT_LIMIT)
        if support_a is None or support_b is None or len(support_a | support_b) > EXACT_LIMIT:
            if proven:
                return False
            self.probable += 1
            return True
        order = sorted(support_a | support_b, key=str)
        table_a, mask = graph_a.truth(net_a, order)
        table_b, _ = graph_b.truth(net_b, order)
        if invert:
            table_b = ~table_b & mask
        self.exact += 1
        return table_a == table_b


def register_key(name):
    """A register's name without the cell kind that synthesis appends."""
    return re.sub(r"\$_[A-Za-z0-9_]+$", "", name)


def leaf_generator(seed):
    cache = {}

    def words(key):
        if key not in cache:
            cache[key] = random.Random(f"{seed}:{key[0]}:{key[1]}").getrandbits(WIDTH)
        return cache[key]
    return words


# The edit

class Edit:
    """Wants are (net of the synthesized netlist, polarity)."""

    def __init__(self, old, new, compare):
        self.old = old
        self.new = new
        self.compare = compare
        self.by_signature = defaultdict(list)
        for net, value in old.values.items():
            if net in old.driver:
                self.by_signature[value].append(net)
        self.changed_nets = set()
        self.reconnect = {}
        self.new_instances = {}
        self.new_nets = []
        self.built = {}
        self.counter = 0
        self.redriven = {}

    def fresh(self, kind):
        self.counter += 1
        return f"{EDIT_PREFIX}{kind}_{self.counter}"

    def cell(self, master):
        return self.old.library.get(master)

    def passthrough(self, name):
        """1 for a buffer, -1 for an inverter, 0 otherwise."""
        master = self.old.netlist.instances[name]["master"]
        cell = self.cell(master)
        if not cell or cell["sequential"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return 0
        value = cell["functions"][cell["outputs"][0]]([0x5], 0xF)
        return 1 if value == 0x5 else (-1 if value == 0xA else 0)

    def holds(self, old_net, want):
        """Only a proof lets a routed net stand for a wanted signal."""
        new_net, polarity = want
        return self.compare.equal(self.old, old_net, self.new, new_net, invert=(polarity < 0), proven=True)

    def plan(self, requests):
        """Decide per net: change it in place, or move the requesting pins."""
        pending = dict(requests)
        moves = {}
        while pending:
            by_net = defaultdict(dict)
            for pin, want in pending.items():
                by_net[self.old_net(pin)][pin] = want
            pending = {}
            for net, wanted in by_net.items():
                loads = self.old.loads.get(net, [])
                wants = set(wanted.values())
                driver = self.old.driver.get(net)
                whole = len(wants) == 1 and len(wanted) == len(loads) and driver is not None and driver[0] != "PORT"
                if not whole:
                    moves.update(wanted)
                    continue
                want = wants.pop()
                self.changed_nets.add(net)
                kind = self.passthrough(driver[0])
                instance = self.old.netlist.instances[driver[0]]
                cell = self.cell(instance["master"])
                if kind:
                    pending[(driver[0], cell["inputs"][0])] = (want[0], want[1] * kind)
                    continue
                rewired = False
                new_driver = self.new.driver.get(want[0])
                if want[1] > 0 and new_driver is not None and new_driver[0] != "PORT" and len(cell["outputs"]) == 1:
                    new_instance = self.new.netlist.instances[new_driver[0]]
                    if new_instance["master"] == instance["master"] and new_driver[1] == driver[1]:
                        pending.update(self.match_pins(driver[0], instance, new_instance, cell))
                        rewired = True
                if not rewired:
                    self.redriven[net] = want
        return moves

    def match_pins(self, name, instance, new_instance, cell):
        """Requests that give a gate the new gate's inputs, trading nets
        between pins that the function lets trade, so that fewest change."""
        if "classes" not in cell:
            cell["classes"] = swappable_classes(cell)
        requests = {}
        for group in cell["classes"]:
            targets = [(new_instance["pins"].get(pin), 1) for pin in group]
            free = list(range(len(targets)))
            unmatched = []
            for pin in group:
                found = None
                for index in free:
                    if self.holds(instance["pins"].get(pin), targets[index]):
                        found = index
                        break
                if found is None:
                    unmatched.append(pin)
                else:
                    free.remove(found)
            for pin, index in zip(unmatched, free):
                requests[(name, pin)] = targets[index]
        return requests

    def old_net(self, pin):
        if pin in self.reconnect:
            return self.reconnect[pin]
        if pin[0] == "PORT":
            return pin[1]
        return self.old.netlist.instances[pin[0]]["pins"][pin[1]]

    def net_for(self, want):
        """A net that carries the wanted signal: routed, already built, or new."""
        new_net, polarity = want
        value = self.new.values.get(new_net, 0)
        if polarity < 0:
            value = ~value & MASK
        for net in self.by_signature.get(value, []):
            if net not in self.changed_nets and self.holds(net, want):
                return net
        if want in self.built:
            return self.built[want]
        if polarity < 0:
            source = self.net_for((new_net, 1))
            net = self.fresh("net")
            self.new_nets.append(net)
            self.built[want] = net
            self.new_instances[self.fresh("cell")] = {
                "master": "INVx1_ASAP7_75t_R", "pins": {"A": source, "Y": net}, "from": "inverter"}
            return net
        if new_net in ("1'b0", "1'b1"):
            raise SystemExit("eco: FAIL, a constant is wanted and no tie cell carries it")
        net = self.fresh("net")
        self.new_nets.append(net)
        self.built[want] = net
        self.copy_gate(new_net, net)
        return net

    def copy_gate(self, source, out_net):
        driver = self.new.driver.get(source)
        if driver is None or driver[0] == "PORT":
            raise SystemExit(f"eco: FAIL, the synthesized net {source} has no gate to copy")
        name, pin = driver
        instance = self.new.netlist.instances[name]
        master = instance["master"]
        if self.new.is_sequential(master):
            raise SystemExit(f"eco: FAIL, {name} ({master}) is a register or macro that the routed netlist lacks")
        cell = self.cell(master)
        pins = {pin: out_net}
        for other in cell["outputs"]:
            if other != pin:
                pins[other] = None
        for input_pin in cell["inputs"]:
            net = instance["pins"].get(input_pin)
            pins[input_pin] = self.net_for((net, 1)) if net is not None else None
        self.new_instances[self.fresh("cell")] = {"master": master, "pins": pins, "from": name}

    def carry_out(self, requests):
        moves = self.plan(requests)
        for net, want in self.redriven.items():
            if want[1] < 0:
                source = self.net_for(want)
                raise SystemExit(f"eco: FAIL, {net} would need an inverted copy ({source})")
            self.copy_gate(want[0], net)
        for pin, want in moves.items():
            if pin[0] == "PORT":
                raise SystemExit(f"eco: FAIL, output port {pin[1]} would need a new net")
            self.reconnect[pin] = self.net_for(want)


FANOUT = 16
TREE_BUFFER = "BUFx6f_ASAP7_75t_R"


def read_locations(path):
    """Cell origins of a DEF's components, in its units."""
    locations = {}
    text = read_text(path)
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def buffer_trees(edit, locations):
    """Give every net that takes more than FANOUT moved pins a tree of
    buffers, each driving at most FANOUT pins of one area."""
    groups = defaultdict(list)
    for pin, net in edit.reconnect.items():
        groups[net].append(pin)
    trees = 0
    for net, pins in groups.items():
        if len(pins) <= FANOUT:
            continue
        items = []
        for pin in pins:
            if pin[0] not in locations:
                raise SystemExit(f"eco: FAIL, no place for {pin[0]} in the routed layout")
            items.append((locations[pin[0]], pin))
        while len(items) > FANOUT:
            clusters = split(items)
            items = []
            for cluster in clusters:
                out_net = edit.fresh("net")
                edit.new_nets.append(out_net)
                buffer = edit.fresh("cell")
                edit.new_instances[buffer] = {"master": TREE_BUFFER, "pins": {"A": net, "Y": out_net},
                                              "from": "buffer tree"}
                for _, member in cluster:
                    if member[0] == "BUFFER":
                        edit.new_instances[member[1]]["pins"]["A"] = out_net
                    else:
                        edit.reconnect[member] = out_net
                x = sum(location[0] for location, _ in cluster) // len(cluster)
                y = sum(location[1] for location, _ in cluster) // len(cluster)
                items.append(((x, y), ("BUFFER", buffer)))
            trees += 1
    return trees


def split(items):
    """Cut a set of placed items in halves along its longer side until each
    part holds at most FANOUT."""
    if len(items) <= FANOUT:
        return [items]
    xs = [location[0] for location, _ in items]
    ys = [location[1] for location, _ in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(items, key=lambda item: (item[0][axis], item[0][1 - axis]))
    half = len(ordered) // 2
    return split(ordered[:half]) + split(ordered[half:])


def apply_edit(old, edit):
    """The edited routed netlist as a new Netlist-like object, and the cells removed."""
    instances = {name: {"master": inst["master"], "pins": dict(inst["pins"])}
                 for name, inst in old.netlist.instances.items()}
    for net in edit.redriven:
        name, pin = old.driver[net]
        instances[name]["pins"][pin] = None
    for (name, pin), net in edit.reconnect.items():
        instances[name]["pins"][pin] = net
    for name, inst in edit.new_instances.items():
        instances[name] = {"master": inst["master"], "pins": dict(inst["pins"])}

    # Remove the gates left without loads, and what only they fed
    def loads_of(table):
        counts = defaultdict(int)
        for name, inst in table.items():
            master = inst["master"]
            for pin, net in inst["pins"].items():
                if net is not None and old.direction(master, pin) == "input":
                    counts[net] += 1
        for port, kind in old.netlist.ports.items():
            if kind == "output":
                counts[port] += 1
        return counts

    def dead(table, counts):
        found = []
        for name, inst in table.items():
            master = inst["master"]
            cell = old.library.get(master)
            if not cell or cell["sequential"] or not cell["outputs"]:
                continue
            outputs = [inst["pins"].get(p) for p in cell["outputs"]]
            if all(net is None or counts.get(net, 0) == 0 for net in outputs):
                found.append(name)
        return found

    before = set(dead(instances, loads_of(instances)))
    original_dead = set(dead(old.netlist.instances, loads_of(old.netlist.instances)))
    removed = []
    while True:
        counts = loads_of(instances)
        candidates = [n for n in dead(instances, counts) if n not in original_dead]
        if not candidates:
            break
        for name in candidates:
            removed.append(name)
            del instances[name]
    del before
    edited = Netlist.__new__(Netlist)
    edited.path = "(edited)"
    edited.ports = old.netlist.ports
    edited.widths = old.netlist.widths
    edited.instances = instances
    edited.order = [n for n in old.netlist.order if n in instances] + list(edit.new_instances)
    return edited, removed


def tcl_quote(text):
    return "{" + text + "}"


def write_tcl(path, edit, removed, old):
    lines = ["# Generated by scripts/eco_diff.py; do not edit", "set eco_block [ord::get_db_block]", ""]
    lines.append("# New nets")
    for net in edit.new_nets:
        lines.append(f"eco_new_net {tcl_quote(net)}")
    lines.append("")
    lines.append("# New cells, copied from the synthesized netlist")
    for name, inst in edit.new_instances.items():
        lines.append(f"eco_new_cell {tcl_quote(name)} {inst['master']}")
    lines.append("")
    lines.append("# Nets driven by a new cell instead of their old driver")
    for net in edit.redriven:
        driver, pin = old.driver[net]
        lines.append(f"eco_disconnect {tcl_quote(driver)} {pin}")
    lines.append("")
    lines.append("# Connections of the new cells")
    for name, inst in edit.new_instances.items():
        for pin, net in inst["pins"].items():
            if net is not None:
                lines.append(f"eco_connect {tcl_quote(name)} {pin} {tcl_quote(net)}")
    lines.append("")
    lines.append("# Pins moved to another net")
    for (name, pin), net in edit.reconnect.items():
        lines.append(f"eco_connect {tcl_quote(name)} {pin} {tcl_quote(net)}")
    lines.append("")
    lines.append("# Gates left without loads")
    for name in removed:
        lines.append(f"eco_remove {tcl_quote(name)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synthesized", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database, for the cells' places")
    parser.add_argument("--exact-scope", nargs="+", required=True,
                        help="instance prefixes of the patched modules, whose endpoints are compared by truth table")
    args = parser.parse_args()

    print("eco: reading the cell libraries", flush=True)
    library = read_liberty(args.liberty)
    macros = {}
    for path in args.macro_liberty:
        for name, cell in read_liberty([path]).items():
            macros[name] = cell["directions"]
    library = {name: cell for name, cell in library.items() if name not in macros}

    print("eco: reading the netlists", flush=True)
    old = Graph(Netlist(args.routed), library, macros)
    new = Graph(Netlist(args.synthesized), library, macros)
    words = leaf_generator(args.seed)
    print("eco: simulating both netlists", flush=True)
    old.simulate(words)
    new.simulate(words)
    compare = Compare()

    # Registers and macros must be the same in both
    old_sequential = {register_key(n) for n, i in old.netlist.instances.items() if old.is_sequential(i["master"])
                      and (i["master"] in macros or library.get(i["master"], {}).get("outputs"))}
    new_sequential = {register_key(n) for n, i in new.netlist.instances.items() if new.is_sequential(i["master"])
                      and (i["master"] in macros or library.get(i["master"], {}).get("outputs"))}
    added_registers = sorted(new_sequential - old_sequential)
    lost_registers = sorted(old_sequential - new_sequential)
    if added_registers:
        raise SystemExit(f"eco: FAIL, registers or macros new in the patch: {added_registers[:10]}")
    report = {"registers_removed_by_patch": lost_registers}

    # Endpoints whose signal differs
    old_points = old.endpoints()
    requests = {}
    differing = []
    for point, (_, net) in new.endpoints().items():
        if point not in old_points:
            continue
        old_name, have_net = old_points[point]
        exact = any(point[0].startswith(prefix) for prefix in args.exact_scope)
        if not compare.equal(old, have_net, new, net, exact=exact, proven=exact):
            requests[(old_name, point[1])] = (net, 1)
            differing.append(f"{old_name}/{point[1]}")
    print(f"eco: {len(differing)} endpoints differ", flush=True)
    for line in sorted(differing):
        print(f"eco:   {line}")

    edit = Edit(old, new, compare)
    edit.carry_out(requests)
    trees = buffer_trees(edit, read_locations(args.def_file))
    print(f"eco: {trees} buffer trees for nets that take more than {FANOUT} moved pins", flush=True)
    edited_netlist, removed = apply_edit(old, edit)

    # Simulate the edited netlist and hold it to the new one at every endpoint
    edited = Graph(edited_netlist, library, macros)
    edited.simulate(words)
    edited_points = edited.endpoints()
    check = Compare()
    mismatches = []
    for point, (_, net) in new.endpoints().items():
        if point not in edited_points:
            continue
        _, got_net = edited_points[point]
        exact = any(point[0].startswith(prefix) for prefix in args.exact_scope)
        if not check.equal(edited, got_net, new, net, exact=exact):
            mismatches.append(f"{point[0]}/{point[1]}")
    for point in old_points:
        if point not in edited_points:
            mismatches.append(f"lost {point[0]}/{point[1]}")

    masters = defaultdict(int)
    for inst in edit.new_instances.values():
        masters[inst["master"]] += 1
    report.update({
        "endpoints_differing": sorted(differing),
        "cells_added": len(edit.new_instances),
        "cells_added_by_master": dict(sorted(masters.items())),
        "cells_removed": len(removed),
        "cells_removed_names": removed,
        "nets_added": len(edit.new_nets),
        "nets_redriven": sorted(edit.redriven),
        "pins_moved": len(edit.reconnect),
        "mismatches_after_edit": mismatches,
        "comparisons_exact": compare.exact,
        "comparisons_by_signature": compare.probable,
        "final_check_exact": check.exact,
        "final_check_by_signature": check.probable,
    })
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=2)
    write_tcl(args.tcl, edit, removed, old)
    print(f"eco: {compare.exact} comparisons by truth table, {compare.probable} by signature alone; "
          f"final check {check.exact} and {check.probable}")
    print(f"eco: {len(edit.new_instances)} cells added, {len(removed)} removed, "
          f"{len(edit.new_nets)} new nets, {len(edit.redriven)} nets driven anew, {len(edit.reconnect)} pins moved")
    if mismatches:
        print(f"eco: FAIL, {len(mismatches)} endpoints differ after the edit: {mismatches[:10]}")
        return 1
    print("eco: PASS, the edited netlist matches the synthesized one at every endpoint")
    return 0


if __name__ == "__main__":
    sys.exit(main())
