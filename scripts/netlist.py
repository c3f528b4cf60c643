import glob
import os
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "directive"):
            found.append((kind, match.group(kind)))
        position = match.end()
    return found


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"'{bit}" for bit in format(value, "032b")]
    size, body = text.split("'")
    base = body[0].lower() if body[0] not in "sS" else body[1].lower()
    digits = body[1:] if body[0] not in "sS" else body[2:]
    digits = digits.replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": None}[base]
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += (digit if digit != "?" else "z") * per_digit
            else:
                bits += format(int(digit, 16), "b").zfill(per_digit)
    width = int(size) if size else len(bits)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"'{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.wires = []
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        bits = []
        for port in self.port_order:
            if self.directions[port] == direction:
                bits.extend(self.bits_of(port))
        return bits


class Parser:
    def __init__(self, items):
        self.items = items
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.at][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} at token {self.at}")
        self.at += 1
        return value

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # an expression is kept raw and resolved into bits once the module's
    # declarations are known
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        kind, value = self.items[self.at]
        self.at += 1
        if kind == "number":
            return ("const", value)
        name = value + " " if kind == "escaped" else value
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return ("select", name, high, low)
        return ("name", name)

    def names(self):
        found = [self.identifier()]
        while self.peek() == ",":
            self.take(",")
            found.append(self.identifier())
        self.take(";")
        return found

    def identifier(self):
        kind, value = self.items[self.at]
        self.at += 1
        if kind == "escaped":
            return value + " "
        if kind != "name":
            raise NetlistError(f"expected a name, found {value!r}")
        return value

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    direction = self.take()
                    if self.peek() == "wire" or self.peek() == "reg":
                        self.take()
                    span = self.range_() if self.peek() == "[" else None
                    name = self.identifier()
                    module.directions[name] = direction
                    if span:
                        module.ranges[name] = span
                    module.port_order.append(name)
                else:
                    module.port_order.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        raw_instances = []
        raw_assigns = []
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.take()
                if self.peek() in ("wire", "reg"):
                    self.take()
                span = self.range_() if self.peek() == "[" else None
                for name in self.names():
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    elif name not in module.directions:
                        module.wires.append(name)
                    if span:
                        module.ranges[name] = span
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                raw_assigns.append((left, right))
            else:
                cell = self.identifier()
                if self.peek() == "#":
                    raise NetlistError(f"parameterized instance of {cell} is not read")
                name = self.identifier()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    connections[pin] = None if self.peek() == ")" else self.expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                raw_instances.append((cell, name, connections))
        self.take("endmodule")
        for cell, name, connections in raw_instances:
            resolved = {pin: resolve(module, value) for pin, value in connections.items() if value is not None}
            module.instances.append((cell, name, resolved))
        for left, right in raw_assigns:
            module.assigns.append((resolve(module, left), resolve(module, right)))
        return module


def resolve(module, expression):
    kind = expression[0]
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits.extend(resolve(module, part))
        return bits
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "name":
        return module.bits_of(expression[1])
    _, name, high, low = expression
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokens(text))
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise NetlistError(f"{path}: expected a module, found {parser.peek()!r}")
        module = parser.module()
        modules[module.name] = module
    return modules


MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*([^;]*?)\s*(?=;|\binput\b|\boutput\b|\binout\b|\)\s*;|$)")


# pin directions of every module in the given model files
def model_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODEL_MODULE.finditer(text):
            name, header, body = match.groups()
            directions = {}
            for source in (header or "", body):
                for direction, _, names in DECLARATION.findall(source):
                    for pin in names.split(","):
                        pin = pin.strip()
                        if re.fullmatch(r"\w+", pin):
                            directions[pin] = direction
            pins[name] = directions
    return pins


def kit_models(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not files:
        raise NetlistError(f"no cell models under {folder}")
    return files + [os.path.join(folder, "empty.v")]


def kit_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


# loads and drivers of every bit net of one module
class Nets:

    def __init__(self, module, pins):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)
        self.loads = {}
        self.drivers = {}
        for cell, name, connections in module.instances:
            directions = pins.get(kit_cell(cell))
            if directions is None:
                raise NetlistError(f"no model gives the pins of {cell} ({clean(name)})")
            for pin, bits in connections.items():
                base = pin
                direction = directions.get(base)
                if direction is None:
                    raise NetlistError(f"{cell} has no pin {pin}")
                for index, bit in enumerate(bits):
                    width = len(bits)
                    pin_bit = pin if width == 1 and not _is_bus(directions, pin) else f"{pin}[{width - 1 - index}]"
                    net = self.find(bit)
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((name, cell, pin_bit))
        for bit in module.port_bits("output"):
            self.loads.setdefault(self.find(bit), []).append((None, "port", bit))
        for bit in module.port_bits("input"):
            self.drivers.setdefault(self.find(bit), []).append((None, "port", bit))
        self.pins = {}
        for cell, name, connections in module.instances:
            table = {}
            directions = pins[kit_cell(cell)]
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 and not _is_bus(directions, pin) else f"{pin}[{len(bits) - 1 - index}]"
                    table[pin_bit] = self.find(bit)
            self.pins[name] = (cell, table)

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("'"):
                first, second = second, first
            self.alias[second] = first

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit



def _is_bus(directions, pin):
    return directions.get("__bus__" + pin, False)


# model pins that are vectors, so that a one-bit bus keeps its index
def mark_buses(pins, paths):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODEL_MODULE.finditer(text):
            name, header, body = match.groups()
            for source in (header or "", body):
                for _, span, names in DECLARATION.findall(source):
                    if span:
                        for pin in names.split(","):
                            pin = pin.strip()
                            if re.fullmatch(r"\w+", pin):
                                pins[name]["__bus__" + pin] = True


def module_pins(module):
    directions = dict(module.directions)
    for name in module.ranges:
        if name in module.directions:
            directions["__bus__" + name] = True
    return directions


def clean(name):
    return name.replace("\\", "").strip()


def bit_text(module, bit):
    if bit.startswith("'"):
        return "1'b" + bit[1]
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match and match.group(1) in module.ranges:
        return f"{match.group(1)}[{match.group(2)}]"
    return bit


def span_text(span):
    return f"[{span[0]}:{span[1]}] " if span else ""


# Register and latch outputs are delayed by delay_ns, because the cells carry
# no delay and a clock reaches registers through different numbers of gates.
def write_simulation_copy(module, macros, handle, delay_ns):
    handle.write("module " + module.name + " (" + ", ".join(module.port_order) + ");\n")
    for port in module.port_order:
        handle.write(f" {module.directions[port]} {span_text(module.ranges.get(port))}{port};\n")
    for wire in module.wires:
        handle.write(f" wire {span_text(module.ranges.get(wire))}{wire};\n")
    delayed = []
    lines = []
    for cell, name, connections in module.instances:
        master = cell if cell in macros else kit_cell(cell)
        pins = []
        for pin, bits in connections.items():
            if SEQUENTIAL.match(master) and pin in ("Q", "QN"):
                local = f"\\register_q_{len(delayed)} "
                delayed.append((bits[0], local))
                pins.append(f".{pin}({local})")
                continue
            texts = [bit_text(module, bit) for bit in bits]
            pins.append(f".{pin}({texts[0] if len(texts) == 1 else '{' + ', '.join(texts) + '}'})")
        lines.append(f" {master} {name} ({', '.join(pins)});\n")
    for _, local in delayed:
        handle.write(f" wire {local};\n")
    handle.writelines(lines)
    for left, right in module.assigns:
        for target, source in zip(left, right):
            handle.write(f" assign {bit_text(module, target)} = {bit_text(module, source)};\n")
    for target, local in delayed:
        handle.write(f" assign {'#' + str(delay_ns) + ' ' if delay_ns else ''}{bit_text(module, target)} = {local};\n")
    handle.write("endmodule\n")


def project_models(project):
    return sorted(glob.glob(os.path.join(project, "models", "*.v")))


def all_pins(flow_home, project, modules):
    pins = model_pins(kit_models(flow_home) + project_models(project))
    mark_buses(pins, project_models(project))
    for module in modules:
        pins[module.name] = module_pins(module)
    return pins
