import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections  # pin -> list of net bits, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []  # (target bits, source bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        found = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        position = match.end()
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.peek()[1] != ";":
            if self.peek()[0] == "end":
                raise NetlistError("unexpected end of file")
            self.take()
        self.take(";")

    def number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"expected a plain number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression_list(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression_list(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = self.number()
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.number()
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            return module.bits(value)
        raise NetlistError(f"unexpected '{value}' in an expression")

    def expression_list(self, module):
        bits = self.expression(module)
        while self.peek()[1] == ",":
            self.take(",")
            bits = bits + self.expression(module)
        return bits

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "name" and token[1] not in ("input", "output", "inout", "wire"):
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    module.assigns.append((target, source))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"unexpected '{value}' in module {module.name}")

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            bounds = self.range()
        while True:
            name = self.take()[1]
            if bounds is not None:
                module.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            if self.peek()[1] == "=":
                self.skip_statement()
                return
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()[1]
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression_list(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections))


def constant_bits(value):
    if "'" not in value:
        width, digits, base = 32, value, "d"
    else:
        width_text, rest = value.split("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].replace("_", "")
        width = int(width_text) if width_text else 32
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        binary = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        binary = format(int(digits), "b")
    binary = binary[-width:].rjust(width, "0")
    return [f"1'b{bit.lower()}" for bit in binary]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokenize(handle.read()))
        while parser.peek()[0] != "end":
            if parser.peek()[1] != "module":
                raise NetlistError(f"{path}: expected a module, found '{parser.peek()[1]}'")
            module = parser.module()
            modules[module.name] = module
    return modules


# Bits of a pin under the names that the cell gives them
def pin_bits(instance, pin, module_of_cell):
    bits = instance.connections.get(pin, [])
    if module_of_cell is not None and pin in module_of_cell.ranges:
        return list(zip(module_of_cell.bits(pin), bits))
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
