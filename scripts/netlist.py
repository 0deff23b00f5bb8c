"""Reader of flat gate-level Verilog: modules, ports, nets, assigns and cell instances."""

import re

DIRECTION = re.compile(r"\b(input|output|inout)\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\))", re.S)
# An escaped name runs to the next white space, brackets included.
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X)


class NetlistError(Exception):
    pass


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = []
    for match in re.finditer(r"\S+", text):
        chunk_start = match.start()
        chunk = match.group()
        offset = 0
        while offset < len(chunk):
            piece = TOKEN.match(chunk, offset)
            if piece is None:
                line = text.count("\n", 0, chunk_start) + 1
                raise NetlistError(f"{path}:{line}: cannot read '{chunk[offset:offset + 20]}'")
            found.append(piece.group())
            offset = piece.end()
    return found


def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        width = 32
        value = format(int(text), "b")
    else:
        width = int(match.group(1)) if match.group(1) else None
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        if base == "d":
            value = format(int(digits), "b")
        else:
            step = {"b": 1, "o": 3, "h": 4}[base]
            value = "".join(digit * step if digit in "xz?" else format(int(digit, 16), f"0{step}b")
                            for digit in digits)
        width = width or len(value)
    value = value.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction
                for bit in self.bits(port)]


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self, ahead=0):
        if self.index + ahead < len(self.items):
            return self.items[self.index + ahead]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}' near token {self.index}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
            elif word in ("primitive", "table"):
                raise NetlistError(f"{self.path}: a netlist holds no {word}")
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases += zip(left, right)
            else:
                self.instance(module, word)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind != "wire":
                module.direction[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d", word):
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{word}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{word}[{msb}]"]
        return module.bits(word)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {cell} in {module.name}")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name.lstrip("\\"), pins))


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for direction, declaration in DIRECTION.findall(match.group(2)):
                if direction == "output":
                    declaration = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", declaration)
                    names.update(name.strip() for name in declaration.split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(tokens(path.read_text(), path), path).modules())
    return modules
