# ==============================================================================
# netlist.py    Reader of flat gate-level Verilog netlists
# ==============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        found.append((kind, value))
    return found


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        value = int(text)
        return ["const" + str((value >> i) & 1) for i in reversed(range(32))]
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base.lower())
    if per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            bits += digit * per_digit if digit in "xz" else format(int(digit, 16), f"0{per_digit}b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["const" + bit for bit in bits]


class Module:
    """One flat module: ports, bus ranges, instances and assignments."""

    def __init__(self, name):
        self.name = name
        self.ports = {}          # bit -> input, output or inout
        self.ranges = {}         # bus -> (msb, lsb)
        self.instances = {}      # instance -> (cell, {pin: [bits]})
        self.assigns = []        # (target bit, source bit)

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:

    def __init__(self, text):
        self.tokens = tokens(text)
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("the netlist ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_balanced_after("#")
        if self.peek() == "(":
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            elif word in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise NetlistError(f"module {module.name} has '{word}', which is no flat netlist")
            else:
                self.instance(module, word)

    def skip_balanced_after(self, symbol):
        self.take(symbol)
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "signed", "logic"):
            self.take()
        bus = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bus:
                module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                for bit in module.bits_of(name):
                    module.ports[bit] = kind
            if self.peek() == "=":
                raise NetlistError(f"declaration of {name} assigns a value")
            if self.take() == ";":
                return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            if self.peek() == "{":
                repeated = self.expression(module)
                self.take("}")
                return repeated * int(value)
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits_of(value)

    def assignment(self, module):
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"assignment of {len(source)} bits to {len(target)}")
        module.assigns += list(zip(target, source))

    def instance(self, module, cell):
        if self.peek() == "#":
            self.skip_balanced_after("#")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"instance {name} appears twice")
        module.instances[name] = (cell, pins)


def read_verilog(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def read_lef_directions(paths):
    """{cell: {pin: direction}} from LEF macros, with bus pins by bit."""
    directions = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    directions[cell] = {}
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    directions[cell][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions
