# Structural Verilog as the layout tool writes it

import re


class NetlistError(Exception):
    pass


RANGE = re.compile(r"\[(\d+):(\d+)\]")


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    """One module: its ports and vectors, and its instances' connections, bit by bit"""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []

    def expand(self, net):
        """Bits of a connection: a scalar, a bit, a whole vector or a constant"""
        if net in self.vectors:
            return list(self.vectors[net])
        return [net]


def strip(name):
    """A name as the layout database gives it, without Verilog's escape"""
    return name[1:] if name.startswith("\\") else name


def read(path):
    """Modules of a netlist file, by name"""
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(strip(match.group(1)))
        parse_body(module, match.group(3), path)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def parse_body(module, body, path):
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            declaration(module, keyword, words[1] if len(words) > 1 else "")
        elif keyword == "assign":
            raise NetlistError(f"{path}: cannot follow '{statement[:80]}'")
        else:
            instance(module, statement, path)


def split_statements(body):
    """Statements up to their semicolons; escaped names may hold a semicolon"""
    statements = []
    current = []
    for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", body):
        piece = token.group(0)
        if piece == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(piece)
    if "".join(current).strip():
        raise NetlistError("a statement does not end")
    return statements


def declaration(module, keyword, text):
    match = RANGE.match(text.strip())
    names = text.strip()
    width = None
    if match:
        width = (int(match.group(1)), int(match.group(2)))
        names = names[match.end():]
    for name in re.findall(r"\\\S+|[\w$]+", names):
        name = strip(name)
        expanded = bits(name, *width) if width else [name]
        if width:
            module.vectors[name] = expanded
        if keyword != "wire":
            for bit in expanded:
                module.ports[bit] = keyword


def instance(module, statement, path):
    match = re.match(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, flags=re.S)
    if not match:
        raise NetlistError(f"{path}: cannot read '{statement[:80]}'")
    master, name, body = strip(match.group(1)), strip(match.group(2)), match.group(3)
    pins = {}
    for pin, connection in re.findall(r"\.\s*(\\\S+|[\w$]+)\s*\(\s*((?:\{[^}]*\}|[^()])*?)\s*\)", body):
        pins[strip(pin)] = connection_bits(module, connection.strip(), path)
    module.instances.append((master, name, pins))


def connection_bits(module, connection, path):
    """Bits of a connection, most significant first; an open pin gives an empty list"""
    if connection == "":
        return []
    if connection.startswith("{"):
        if not connection.endswith("}"):
            raise NetlistError(f"{path}: cannot read '{connection[:80]}'")
        parts = [part.strip() for part in split_concatenation(connection[1:-1])]
        result = []
        for part in parts:
            result.extend(connection_bits(module, part, path))
        return result
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", connection)
    if constant:
        digits = constant.group(2).replace("_", "")
        return [f"1'b{digit}" for digit in digits.rjust(int(constant.group(1)), digits[0])]
    return module.expand(strip(connection))


def split_concatenation(text):
    parts = []
    current = ""
    for token in re.finditer(r"\\\S+\s|[^,\\]+|,|\\", text):
        piece = token.group(0)
        if piece == ",":
            parts.append(current)
            current = ""
        else:
            current += piece
    parts.append(current)
    return parts
