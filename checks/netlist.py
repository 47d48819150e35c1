# Gate netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout", "wire")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.parent = {}

    # Net name behind an alias
    def net(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.parent[second] = first

    # Loads and drivers by net, after aliases are joined
    def connectivity(self):
        loads = {}
        drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                root = self.net(net)
                if is_output(master, pin):
                    drivers.setdefault(root, []).append((name, pin))
                else:
                    loads.setdefault(root, []).append((name, pin))
        return loads, drivers


# Output pins of the kit's cells and memories
def is_output(master, pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out[")


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.current = next(self.stream, (None, None, None))

    def peek(self):
        return self.current

    def take(self, expected=None):
        kind, value, line = self.current
        if kind is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: expected {expected!r}, found {value!r}")
        self.current = next(self.stream, (None, None, None))
        return kind, value, line

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            value = value[1:]
        elif kind != "name":
            raise NetlistError(f"line {line}: expected a name, found {value!r}")
        return value

    # One bit of a net, a name with an optional bit select, or a constant
    def bit(self):
        kind, value, line = self.peek()
        if kind == "number":
            self.take()
            return None
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            _, index, _ = self.take()
            if self.peek()[1] == ":":
                raise NetlistError(f"line {line}: part select of {name} is not read")
            self.take("]")
            name = f"{name}[{index}]"
        return name

    # Connection expression, a bit or a concatenation, most significant first
    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            bits = [self.bit()]
            while self.peek()[1] == ",":
                self.take(",")
                bits.append(self.bit())
            self.take("}")
            return bits
        return [self.bit()]

    def declaration(self, netlist, direction):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        while True:
            name = self.identifier()
            if direction != "wire":
                netlist.ports[name] = (direction, width)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, netlist, master):
        name = self.identifier()
        if name in netlist.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.take("(")
        pins = {}
        while self.peek()[1] == ".":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            if self.peek()[1] == ")":
                bits = [None]
            else:
                bits = self.expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for position, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances[name] = (master, pins)

    def module(self):
        netlist = Netlist()
        self.take("module")
        netlist.module = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in DIRECTIONS:
                self.take()
                self.declaration(netlist, value)
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right) or None in left:
                    raise NetlistError(f"line {line}: assignment not read")
                for target, source in zip(left, right):
                    if source is None:
                        raise NetlistError(f"line {line}: constant assigned to {target}")
                    netlist.join(source, target)
            elif kind in ("name", "escaped"):
                self.instance(netlist, self.identifier())
            else:
                raise NetlistError(f"line {line}: unexpected {value!r}")
        if self.peek()[0] is not None:
            raise NetlistError(f"line {self.peek()[2]}: text after the module")
        return netlist


# Scan chain elements that a net feeds, through buffers and inverters, each
# with the number of inversions on the way modulo 2
def chain_successors(design, loads, net, inverted=0, depth=0):
    found = []
    if depth > 20:
        return found
    for inst, pin in loads.get(design.net(net), []):
        master, pins = design.instances[inst]
        if master.startswith("SDFH") and pin == "SI":
            found.append((inst, inverted))
        elif master.startswith("DLL") and pin == "D":
            found.append((inst, inverted))
        elif re.match(r"(BUF|HB|INV)", master) and pin == "A" and pins.get("Y"):
            step = 1 if master.startswith("INV") else 0
            found += chain_successors(design, loads, pins["Y"], inverted ^ step, depth + 1)
    return found


def read(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text).module()

