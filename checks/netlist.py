# ============================================================================
# netlist.py : reader for flat structural Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<integer>\d+)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unreadable text: {gap.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if text[position:].strip():
        raise NetlistError(f"unreadable text: {text[position:].strip()[:40]!r}")


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        kind, value = self.items[self.index]
        self.index += 1
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        value = self.take()
        if "'" in value:
            width, digits = value.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base != "b":
                number = int(digits, {"h": 16, "d": 10}[base])
                digits = format(number, f"0{int(width)}b")
            return [f"1'b{digit}" for digit in digits.rjust(int(width), "0")]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.bits(value)


def read(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek() is not None:
        word = reader.take()
        if word != "module":
            raise NetlistError(f"expected module, found {word!r}")
        module = Module(reader.take())
        reader.skip_to(";")
        while True:
            word = reader.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = reader.range() if reader.peek() == "[" else None
                while True:
                    name = reader.take()
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if reader.take() == ";":
                        break
            elif word == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                module.assigns += list(zip(left, right))
            else:
                name = reader.take()
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = reader.expression(module) if reader.peek() != ")" else []
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(Instance(word, name, pins))
        modules[module.name] = module
    return modules
