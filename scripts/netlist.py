"""Structural Verilog netlists and LEF pin directions, for the ECO scripts."""
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            # the database keeps the brackets of an escaped name escaped
            value = value[1:].replace("[", "\\[").replace("]", "\\]")
            kind = "name"
        result.append((kind, value, match.start()))
    return result


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self):
        for port in self.ports:
            for bit in self.bits(port):
                yield bit, self.directions[port]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.items = tokens(text, path)
        self.index = 0

    def fail(self, message):
        position = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index] if index < len(self.items) else ("end", "", len(self.text))

    def take(self, value=None):
        kind, text, _ = self.peek()
        if kind == "end" or (value is not None and text != value):
            self.fail(f"expected '{value}', found '{text}'")
        self.index += 1
        return text

    def name(self):
        kind, text, _ = self.peek()
        if kind != "name":
            self.fail(f"expected a name, found '{text}'")
        self.index += 1
        return text

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected 'module', found '{self.peek()[1]}'")
            module = self.module()
            result[module.name] = module
        return result

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire", "tri"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign with sides of different width")
                module.assigns.extend(zip(left, right))
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                self.fail(f"unexpected '{word}'")
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        kind = self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bits = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.name()
            if bits is not None:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def instance(self, module):
        master = self.name()
        if self.peek()[1] == "#":
            self.fail("parameters are not read")
        name = self.name()
        instance = Instance(name, master)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            instance.pins[pin] = nets
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.fail(f"instance {name} appears twice")
        module.instances[name] = instance

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, text, _ = self.peek()
        if kind == "number":
            self.take()
            return constant_bits(text, self)
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def constant_bits(text, parser):
    if "'" not in text:
        parser.fail(f"bare number {text} in a connection")
    width, _, value = text.partition("'")
    base = value[0].lower()
    if base == "s":
        value = value[1:]
        base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b" or any(digit not in "01" for digit in digits):
        parser.fail(f"constant {text} is not a plain binary value")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def read_netlist(path, top):
    with open(path) as file:
        text = file.read()
    modules = Parser(text, path).modules()
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return modules[top]


def write_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def read_lef_pins(paths):
    """Pin directions and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        current = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"class": "", "pins": {}, "width": 0.0, "height": 0.0}
                    masters[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    current["width"], current["height"] = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    current["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif pin is None:
                        current = None
    return masters


def read_def_placement(path):
    """Units, placed components (master, x, y, orientation) and pin points of a DEF."""
    units = None
    components = {}
    pins = {}
    section = None
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                if "(" in words:
                    at = words.index("(")
                    components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
                else:
                    components[words[1]] = (words[2], None, None, None)
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                if pin and ("PLACED" in words or "FIXED" in words):
                    key = "PLACED" if "PLACED" in words else "FIXED"
                    at = words.index(key)
                    pins[pin] = (int(words[at + 2]), int(words[at + 3]))
    if units is None:
        raise NetlistError(f"{path}: no UNITS line")
    return units, components, pins


def read_liberty_functions(paths):
    """Output pin functions of every cell, as Liberty writes them."""
    import gzip
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    pin = None
                    continue
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match and cell is not None and pin is not None:
                    cell[pin] = match.group(1)
    return cells
