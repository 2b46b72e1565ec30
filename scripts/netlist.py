# =============================================================================
# netlist.py
# Reader for flat structural Verilog netlists
# =============================================================================

import re
from dataclasses import dataclass, field

TOKEN = re.compile(
    r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{};,.:#=])
  | (?P<other>\S)
    """,
    re.VERBOSE | re.DOTALL,
)


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)   # pin -> list of nets, most significant first


@dataclass
class Port:
    direction: str
    msb: int
    lsb: int
    vector: bool

    @property
    def width(self):
        return abs(self.msb - self.lsb) + 1

    def bits(self, name):
        """Bit names, most significant first."""
        if not self.vector:
            return [name]
        step = -1 if self.msb >= self.lsb else 1
        return [f"{name}[{i}]" for i in range(self.msb, self.lsb + step, step)]


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)       # name -> Port, in declaration order
    instances: list = field(default_factory=list)
    aliases: list = field(default_factory=list)     # (left net, right net) of assign statements


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        elif kind == "other":
            raise NetlistError(f"unexpected character {value!r} at offset {match.start()}")
        tokens.append((kind, value))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # A net expression: name, bit select, constant or concatenation
    def nets(self):
        value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result.extend(self.nets())
                if self.take() == "}":
                    return result
        if value == ")":
            return []
        kind = self.tokens[self.position][0]
        self.take()
        if kind == "number":
            return [f"const:{value}"]
        if self.peek() == "[":
            self.take("[")
            first = self.take()
            if self.peek() == ":":
                self.take(":")
                last = self.take()
                self.take("]")
                msb, lsb = int(first), int(last)
                step = -1 if msb >= lsb else 1
                return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return [value]


def read_netlist(path, top=None):
    """Read the modules of a flat netlist and return the one named top (or the last)."""
    with open(path) as handle:
        text = handle.read()
    reader = Reader(tokenize(text))
    modules = {}
    while reader.peek() is not None:
        if reader.peek() != "module":
            raise NetlistError(f"expected a module, found {reader.peek()!r}")
        module = read_module(reader)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    if top is None:
        return list(modules.values())[-1]
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    return modules[top]


def read_module(reader):
    reader.take("module")
    module = Module(reader.take())
    ansi_direction = None
    if reader.peek() == "#":
        raise NetlistError(f"module {module.name} has parameters, which a flat netlist should not")
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            value = reader.take()
            if value in ("input", "output", "inout"):
                ansi_direction = value
                msb, lsb, vector = 0, 0, False
                if reader.peek() in ("wire", "logic", "reg"):
                    reader.take()
                if reader.peek() == "[":
                    msb, lsb = reader.range()
                    vector = True
                name = reader.take()
                module.ports[name] = Port(ansi_direction, msb, lsb, vector)
            elif value == ",":
                continue
            elif ansi_direction is not None:
                module.ports[value] = Port(ansi_direction, 0, 0, False)
            else:
                module.ports[value] = None
        reader.take(")")
    reader.take(";")

    while True:
        value = reader.peek()
        if value is None:
            raise NetlistError(f"module {module.name} has no endmodule")
        if value == "endmodule":
            reader.take()
            break
        if value in ("input", "output", "inout"):
            direction = reader.take()
            msb, lsb, vector = 0, 0, False
            if reader.peek() in ("wire", "logic", "reg"):
                reader.take()
            if reader.peek() == "[":
                msb, lsb = reader.range()
                vector = True
            while True:
                name = reader.take()
                module.ports[name] = Port(direction, msb, lsb, vector)
                if reader.take() == ";":
                    break
        elif value in ("wire", "supply0", "supply1", "tri", "logic"):
            reader.skip_to(";")
        elif value == "assign":
            reader.take()
            left = reader.nets()
            reader.take("=")
            right = reader.nets()
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            module.aliases.extend(zip(left, right))
        else:
            module.instances.append(read_instance(reader))

    missing = [name for name, port in module.ports.items() if port is None]
    if missing:
        raise NetlistError(f"ports without a direction in {module.name}: {', '.join(missing[:5])}")
    return module


def read_instance(reader):
    cell = reader.take()
    if reader.peek() == "#":
        raise NetlistError(f"instance of {cell} has parameters, which a flat netlist should not")
    name = reader.take()
    instance = Instance(cell, name)
    reader.take("(")
    while reader.peek() != ")":
        if reader.peek() == ",":
            reader.take()
            continue
        if reader.take() != ".":
            raise NetlistError(f"instance {name} of {cell} connects pins by order, not by name")
        pin = reader.take()
        reader.take("(")
        instance.pins[pin] = reader.nets()
        reader.take(")")
    reader.take(")")
    reader.take(";")
    return instance
