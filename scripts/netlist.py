"""Structural Verilog netlists and the cell library's pins, for the project's own netlist checks."""

import gzip
import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def tokenize(text, source):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind in ("name", "number", "symbol"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self):
        return [(bit, self.directions[port]) for port in self.port_order for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name, connections, line):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.line = line


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.source = source
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            self.fail(f"expected {expected or 'more text'}, found {token[1]!r}")
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.source}:{self.peek()[2]}: {message}")

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected module, found {self.peek()[1]!r}")
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] in ("input", "output", "inout"):
                    self.fail("ANSI port declarations are not read")
                if token[1] != ",":
                    module.port_order.append(token[1])
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            word = self.peek()[1]
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                self.fail(f"unexpected {word!r} in module {module.name}")
        self.take("endmodule")
        for port in module.port_order:
            if port not in module.directions:
                raise NetlistError(f"{self.source}: port {port} of {module.name} has no direction")
        return module

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        width = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if width is not None:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        """Bits of a connection, most significant first; None for an open one, a constant as '1'b0'."""
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "number":
            self.take()
            return number_bits(token[1], self)
        if token[0] != "name":
            self.fail(f"cannot read connection {token[1]!r}")
        name = self.take()[1]
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        cell, line = self.take()[1], self.peek()[2]
        if self.peek()[1] == "#":
            self.fail(f"parameters on instance of {cell}")
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            if self.peek()[1] != ".":
                self.fail(f"connection by order on instance {name}")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections, line))


def number_bits(text, parser):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        parser.fail(f"cannot read constant {text}")
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        value = digits
    elif base == "h":
        value = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4 for digit in digits)
    else:
        value = format(int(digits), "b")
    value = value.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in value]


def read_netlists(paths):
    modules = {}
    for path in paths:
        source = str(path)
        text = Path(path).read_text()
        for module in Parser(tokenize(text, source), source).modules():
            if module.name in modules:
                raise NetlistError(f"{source}: module {module.name} defined twice")
            modules[module.name] = module
    return modules


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


LIBERTY_LINE = re.compile(r"""^\s*(?:
    cell\s*\(\s*"?(?P<cell>[^)"\s]+)"?\s*\)
  | pin\s*\(\s*"?(?P<pin>[^)"\s]+)"?\s*\)
  | direction\s*:\s*"?(?P<direction>\w+)
  | function\s*:\s*"(?P<function>[^"]*)"
  | (?P<sequential>ff|latch|statetable)\s*\(
  | (?P<gating>clock_gating_integrated_cell)\s*:
)""", re.VERBOSE)


def read_liberty(paths):
    """Pin directions, output functions and kind (ff, latch, statetable) of every cell in the files."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = LIBERTY_LINE.match(line)
                if not match:
                    continue
                if match.group("cell"):
                    cell = cells.setdefault(match.group("cell"), Cell(match.group("cell")))
                    pin = None
                elif cell is None:
                    continue
                elif match.group("pin"):
                    pin = match.group("pin")
                elif match.group("direction") and pin is not None:
                    cell.directions[pin] = match.group("direction")
                elif match.group("function") is not None and pin is not None and pin not in cell.functions:
                    cell.functions[pin] = match.group("function").strip()
                elif match.group("sequential"):
                    cell.sequential = cell.sequential or match.group("sequential")
                elif match.group("gating"):
                    cell.sequential = "gate"
    if not cells:
        raise NetlistError("no cells in the Liberty files")
    for cell in cells.values():
        for supply in ("VDD", "VSS"):
            cell.directions.pop(supply, None)
            cell.functions.pop(supply, None)
    return cells


def slow_liberty_files(platform_dir):
    files = sorted(Path(platform_dir, "lib", "NLDM").glob("asap7sc7p5t_*VT_SS_nldm_*.lib*"))
    files = [path for path in files if "FAKE" not in path.name and "SRAM" not in path.name]
    if not files:
        raise NetlistError(f"no slow-corner Liberty under {platform_dir}")
    return files
