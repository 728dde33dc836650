import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DIRECTIONS = ("input", "output", "inout")
NET_TYPES = ("wire", "tri", "supply0", "supply1", "wand", "wor")
MODEL_TYPES = {"wire", "logic", "reg", "signed", "unsigned", "var", "bit"}


class NetlistError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append(Token(kind, match.group(), match.start(), match.end()))
    return tokens


def net_name(token):
    if token.kind == "escaped":
        body = token.text[1:]
        return body if SIMPLE_NAME.match(body) else token.text
    return token.text


def plain(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "").lower()
    if "'" not in text:
        return ["1'b" + bit for bit in format(int(text), "032b")]
    width, value = text.split("'")
    width = int(width)
    base = value.lstrip("s")[0]
    digits = value.lstrip("s")[1:]
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * per_digit
            else:
                bits += format(int(digit, 16), "0%db" % per_digit)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return ["1'b" + bit for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = None
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name, start):
        self.name = name
        self.start = start
        self.end = None
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []
        self._drivers = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def width(self, name):
        return len(self.bits(name))

    def drivers(self, library):
        if self._drivers is not None:
            return self._drivers
        drivers = {}
        for name, direction in self.directions.items():
            if direction in ("input", "inout"):
                for bit in self.bits(name):
                    drivers.setdefault(bit, []).append(("port", name, bit))
        for lhs, rhs, span in self.assigns:
            for left, right in zip(lhs, rhs):
                drivers.setdefault(left, []).append(("alias", right, span))
        for instance in self.instances:
            if not instance.pins:
                continue
            pins = library.pins(instance.cell)
            for pin, bits in instance.pins.items():
                if pins.get(pin, ("input", 1))[0] != "output":
                    continue
                for offset, bit in enumerate(bits):
                    if not is_constant(bit):
                        drivers.setdefault(bit, []).append(("pin", instance, pin, len(bits) - 1 - offset))
        self._drivers = drivers
        return drivers


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text)
        self.position = 0

    def error(self, message, token=None):
        token = token or self.peek()
        line = self.text.count("\n", 0, token.start) + 1 if token else "end"
        raise NetlistError("%s:%s: %s" % (self.path, line, message))

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("%s: ends inside a statement" % self.path)
        if expected is not None and token.text != expected:
            self.error("expected '%s', found '%s'" % (expected, token.text))
        self.position += 1
        return token

    def at(self, text):
        token = self.peek()
        return token is not None and token.text == text

    def identifier(self):
        token = self.take()
        if token.kind not in ("name", "escaped"):
            self.error("expected a name, found '%s'" % token.text, token)
        return net_name(token)

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token.text == opening:
                depth += 1
            elif token.text == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        msb = int(self.take().text)
        self.take(":")
        lsb = int(self.take().text)
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token.text != "module":
                self.error("expected 'module', found '%s'" % token.text, token)
            module = self.module(token.start)
            modules[module.name] = module
        return modules

    def module(self, start):
        module = Module(self.identifier(), start)
        if self.at("#"):
            self.take()
            self.skip_group("(", ")")
        if self.at("("):
            self.take()
            while not self.at(")"):
                if self.peek().text in DIRECTIONS:
                    self.error("ANSI port lists are not read")
                module.port_order.append(self.identifier())
                if self.at(","):
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError("%s: module %s has no endmodule" % (self.path, module.name))
            if token.text == "endmodule":
                module.end = self.take().end
                return module
            if token.text in DIRECTIONS or token.text in NET_TYPES or token.text == "reg":
                self.declaration(module)
            elif token.text == "assign":
                self.assign(module)
            elif token.kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.error("unexpected '%s'" % token.text)

    def declaration(self, module):
        kind = self.take().text
        while self.peek().text in MODEL_TYPES or self.peek().text in NET_TYPES:
            self.take()
        declared = None
        if self.at("["):
            declared = self.range()
        while True:
            name = self.identifier()
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if declared is not None:
                module.ranges[name] = declared
            if self.at("="):
                self.error("declaration assignments are not read")
            if self.at(";"):
                self.take()
                return
            self.take(",")

    def assign(self, module):
        start = self.take("assign").start
        while True:
            lhs, _ = self.expression(module)
            self.take("=")
            rhs, span = self.expression(module)
            if len(lhs) != len(rhs):
                self.error("assign of %d bits from %d" % (len(lhs), len(rhs)))
            module.assigns.append((lhs, rhs, span))
            if self.at(";"):
                self.take()
                return
            self.take(",")

    def expression(self, module):
        first = self.peek()
        bits = self.expression_bits(module)
        last = self.tokens[self.position - 1]
        return bits, (first.start, last.end)

    def expression_bits(self, module):
        token = self.take()
        if token.text == "{":
            if self.peek().kind == "number" and self.peek(1).text == "{":
                count = int(self.take().text)
                inner = self.expression_bits(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression_bits(module)
                if self.at("}"):
                    self.take()
                    return bits
                self.take(",")
        if token.kind == "number":
            return constant_bits(token.text)
        if token.kind not in ("name", "escaped"):
            self.error("unexpected '%s' in an expression" % token.text, token)
        name = net_name(token)
        if not self.at("["):
            return module.bits(name)
        self.take("[")
        msb = int(self.take().text)
        lsb = msb
        if self.at(":"):
            self.take()
            lsb = int(self.take().text)
        self.take("]")
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def instance(self, module):
        first = self.peek()
        cell = self.identifier()
        if self.at("#"):
            self.take()
            self.skip_group("(", ")")
        instance = Instance(cell, self.identifier(), first.start)
        self.take("(")
        while not self.at(")"):
            if not self.at("."):
                self.error("positional connections are not read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            if self.at(")"):
                instance.pins[pin] = []
                instance.spans[pin] = None
            else:
                bits, span = self.expression(module)
                instance.pins[pin] = bits
                instance.spans[pin] = span
            self.take(")")
            if self.at(","):
                self.take()
        self.take(")")
        instance.end = self.take(";").end
        module.instances.append(instance)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).modules(), text


# pin directions and widths of the cell models and of the netlists' own modules
class Library:
    def __init__(self):
        self.cells = {}

    def pins(self, cell):
        if cell not in self.cells:
            raise NetlistError("no model for cell %s" % cell)
        return self.cells[cell]

    def inputs(self, cell):
        return [pin for pin, (direction, _) in self.pins(cell).items() if direction == "input"]

    def add_module(self, module):
        self.cells[module.name] = {name: (module.directions[name], module.width(name))
                                   for name in module.port_order}

    def read_models(self, path):
        with open(path) as handle:
            tokens = tokenize(handle.read())
        cell = None
        direction = None
        width = 1
        index = 0
        while index < len(tokens):
            token = tokens[index]
            text = token.text
            if text == "module":
                cell = net_name(tokens[index + 1])
                self.cells[cell] = {}
                direction = None
                index += 2
                continue
            if text == "endmodule":
                cell = None
            elif cell is None:
                pass
            elif text in DIRECTIONS:
                direction = text
                width = 1
            elif direction and text == "[":
                width = abs(int(tokens[index + 1].text) - int(tokens[index + 3].text)) + 1
                index += 5
                continue
            elif direction and text in MODEL_TYPES:
                pass
            elif direction and token.kind in ("name", "escaped"):
                self.cells[cell][net_name(token)] = (direction, width)
            elif text in (";", ")") or token.kind in ("name", "escaped"):
                direction = None
            index += 1


def describe(driver):
    if driver[0] == "pin":
        return "%s %s" % (driver[1].cell, plain(driver[1].name))
    return "the port %s" % driver[2] if driver[0] == "port" else "an assign from %s" % plain(driver[1])


# the one driver of a net, or a description of why there is none
def driver_of(module, bit, library):
    if is_constant(bit):
        return None, "the constant " + bit
    found = module.drivers(library).get(bit, [])
    if not found:
        return None, "the undriven net " + plain(bit)
    if len(found) > 1:
        return None, "the net %s with %d drivers (%s)" % (
            plain(bit), len(found), ", ".join(describe(driver) for driver in found))
    return found[0], None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_clock_gate(cell):
    return cell.startswith("ICG")


def is_lockup_latch(cell):
    return cell.startswith("DLL")


# With scan_en high a scan flop takes SI and a clock gate passes its clock, so the simulated copy leaves D open and
# ties ENA low. Where SE is not high, the flop takes X or the gate stays shut, and the chain fails.
def followed_inputs(instance, library, used_inputs):
    if is_scan_flop(instance.cell):
        return ["CLK", "SE", "SI"]
    if is_clock_gate(instance.cell):
        return ["CLK", "SE"]
    if instance.cell in used_inputs:
        return sorted(used_inputs[instance.cell])
    return library.inputs(instance.cell)


def scan_cone(module, roots, library, used_inputs):
    drivers = module.drivers(library)
    kept = set()
    reached_inputs = set()
    shorted = []
    pending = list(roots)
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen or is_constant(bit):
            continue
        seen.add(bit)
        if len(drivers.get(bit, [])) > 1:
            shorted.append(driver_of(module, bit, library)[1])
        for driver in drivers.get(bit, []):
            if driver[0] == "port":
                reached_inputs.add(driver[1])
            elif driver[0] == "alias":
                pending.append(driver[1])
            elif id(driver[1]) not in kept:
                instance = driver[1]
                kept.add(id(instance))
                for pin in followed_inputs(instance, library, used_inputs):
                    pending += instance.pins.get(pin, [])
    return kept, reached_inputs, shorted


# the module's text without the instances outside the cone, and with every clock gate's ENA low
def write_cone(module, text, kept, path):
    edits = []
    for instance in module.instances:
        if id(instance) not in kept:
            edits.append((instance.start, instance.end, ""))
        elif is_clock_gate(instance.cell) and instance.spans.get("ENA"):
            edits.append(instance.spans["ENA"] + ("1'b0 ",))
    pieces = []
    cursor = module.start
    for start, end, replacement in sorted(edits):
        pieces += [text[cursor:start], replacement]
        cursor = end
    pieces.append(text[cursor:module.end])
    with open(path, "w") as handle:
        handle.write("".join(pieces) + "\n")


def single_input(instance, library):
    inputs = [pin for pin in library.inputs(instance.cell) if instance.pins.get(pin)]
    return inputs[0] if len(inputs) == 1 else None


# clock port behind a clock pin, through clock gates and one-input cells
def clock_port(module, bit, library, cache):
    path = []
    result = None
    while bit not in cache:
        path.append(bit)
        driver, _ = driver_of(module, bit, library)
        if driver is None or len(path) > 64:
            break
        if driver[0] == "port":
            result = driver[1]
            break
        if driver[0] == "alias":
            bit = driver[1]
            continue
        instance = driver[1]
        pin = "CLK" if is_clock_gate(instance.cell) else single_input(instance, library)
        if pin is None or not instance.pins.get(pin):
            break
        bit = instance.pins[pin][0]
    else:
        result = cache[bit]
    for step in path:
        cache[step] = result
    return result


# Source of a scan enable pin through one-input cells, as the port reached and whether an odd number of
# inverters stands in the way; else a description of what stopped the walk.
def enable_source(module, bit, library):
    inverted = False
    for _ in range(64):
        driver, problem = driver_of(module, bit, library)
        if driver is None:
            return problem
        if driver[0] == "port":
            return driver[2], inverted
        if driver[0] == "alias":
            bit = driver[1]
            continue
        instance = driver[1]
        pin = single_input(instance, library)
        if pin is None:
            return describe(driver)
        inverted ^= instance.cell.startswith("INV")
        bit = instance.pins[pin][0]
    return "a path of more than 64 cells"


# scan flops by clock port, with None for a clock that reaches no port
def scan_domains(module, library):
    cache = {}
    domains = {}
    for instance in module.instances:
        if is_scan_flop(instance.cell):
            clock = instance.pins.get("CLK", [None])
            port = clock_port(module, clock[0], library, cache) if clock and clock[0] else None
            domains.setdefault(port, []).append(instance)
    return domains


def bit_at(bits, position):
    return bits[len(bits) - 1 - position]


# Walk a chain back from a scan output, through one-input cells and into partitions, and return its flops, the
# partition instances passed and where the walk stopped (a port bit, or a description of what stopped it).
def trace_chain(module, bit, library, modules):
    flops = []
    partitions = []
    seen = set()
    while True:
        if bit in seen:
            return flops, partitions, "a loop at " + plain(bit)
        seen.add(bit)
        driver, problem = driver_of(module, bit, library)
        if driver is None:
            return flops, partitions, problem
        if driver[0] == "port":
            return flops, partitions, ("port", bit)
        if driver[0] == "alias":
            bit = driver[1]
            continue
        instance, pin, position = driver[1:]
        if is_scan_flop(instance.cell):
            if not instance.pins.get("SI"):
                return flops + [instance], partitions, "%s with SI open" % plain(instance.name)
            flops.append(instance)
            bit = instance.pins["SI"][0]
        elif instance.cell in modules:
            inner = modules[instance.cell]
            inner_flops, inner_partitions, end = trace_chain(inner, bit_at(inner.bits(pin), position), library,
                                                             modules)
            flops += inner_flops
            partitions += [instance.name] + inner_partitions
            if not isinstance(end, tuple):
                return flops, partitions, "%s in %s" % (end, plain(instance.name))
            port = end[1].split("[")[0]
            inner_bits = inner.bits(port)
            connected = instance.pins.get(port, [])
            if len(connected) != len(inner_bits):
                return flops, partitions, "%s.%s, connected to %d of %d bits" % (
                    plain(instance.name), port, len(connected), len(inner_bits))
            bit = connected[inner_bits.index(end[1])]
        elif is_lockup_latch(instance.cell) and instance.pins.get("D"):
            bit = instance.pins["D"][0]
        else:
            pin = single_input(instance, library)
            if pin is None:
                return flops, partitions, describe(driver)
            bit = instance.pins[pin][0]
