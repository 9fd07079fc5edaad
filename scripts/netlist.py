import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in header order
        self.direction = {}      # port -> input, output, inout
        self.width = {}          # port -> (msb, lsb) or None
        self.instances = []      # (master, name, {pin: [bits]})
        self.assigns = []        # (left bits, right bits)


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def _name(token):
    return token[1:] if token.startswith("\\") else token


class _Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(_strip_comments(text))
        self.index = 0
        self.widths = {}

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.index}")
        self.index += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits_of_name(self, name):
        return bits_of(name, self.widths.get(name))

    def constant(self, token):
        size, value = token.split("'")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        if base == "b":
            text = digits
        elif base == "h":
            text = "".join("x" * 4 if c in "xX" else format(int(c, 16), "04b") for c in digits)
        else:
            text = format(int(digits), "b")
        size = int(size)
        text = text.rjust(size, "0")[-size:]
        return [f"1'b{bit.lower()}" for bit in text]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"bad concatenation near {separator!r}")
        if "'" in token:
            return self.constant(token)
        name = _name(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return self.bits_of_name(name)

    def module(self):
        self.take("module")
        module = Module(_name(self.take()))
        self.widths = {}
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(_name(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                names = []
                while True:
                    names.append(_name(self.take()))
                    if self.take() == ";":
                        break
                for name in names:
                    if width is not None:
                        self.widths[name] = width
                    if token != "wire":
                        module.direction[name] = token
                        module.width[name] = width
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                master = _name(token)
                if self.peek() == "#":
                    raise NetlistError(f"parameterized instance of {master} is not a flat netlist")
                name = _name(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = _name(self.take())
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression()
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))


def read_netlist(path):
    with open(path) as handle:
        parser = _Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    pins[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def bus_pin(pin, count, index):
    if count == 1:
        return pin
    return f"{pin}[{count - 1 - index}]"


class Connectivity:
    def __init__(self, module, lef_pins):
        self.module = module
        self.driver = {}         # bit -> (instance name, pin) or ("PORT", port bit)
        self.loads = {}          # bit -> [(instance name, pin)]
        self.masters = {}        # instance name -> master
        self.pins = {}           # instance name -> {pin bit: net bit}
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        for port in module.ports:
            for bit in bits_of(port, module.width[port]):
                if module.direction[port] == "input":
                    self.driver[self.net(bit)] = ("PORT", bit)
        for master, name, pins in module.instances:
            if master not in lef_pins:
                raise NetlistError(f"no LEF for {master} (instance {name})")
            directions = lef_pins[master]
            self.masters[name] = master
            flat = {}
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = bus_pin(pin, len(bits), index)
                    direction = directions.get(pin_bit, directions.get(pin))
                    if direction is None:
                        raise NetlistError(f"{master} has no pin {pin_bit} (instance {name})")
                    net = self.net(bit)
                    flat[pin_bit] = net
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers: {self.driver[net]} and {name}/{pin_bit}")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pins[name] = flat

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 64:
            bit = self.alias[bit]
            seen += 1
        return bit


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
