# ============================================================================
# netlist.py : reader for flat structural Verilog netlists
# ============================================================================

import re
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = {}
        self.aliases = []

    def port_bits(self, name):
        return bus_bits(name, *self.ports[name][1:])

    def bits(self, direction):
        return [bit for name in self.port_order if self.ports[name][0] == direction
                for bit in self.port_bits(name)]


def bus_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def net_name(token):
    # Escaped names keep their backslash, so that \a[0] never meets bit 0 of a
    return token.rstrip()


def read(path):
    text = Path(path).read_text()
    tokens = TOKEN.findall(COMMENT.sub(" ", text))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"expected module, found {tokens[position]!r}")
        try:
            module, position = read_module(tokens, position + 1)
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
        modules[module.name] = module
    return modules


def split_statements(tokens, start):
    statement = []
    position = start
    while True:
        if position == len(tokens):
            raise NetlistError("netlist ends inside a module")
        token = tokens[position]
        position += 1
        if token == "endmodule":
            return statement, position, True
        if token == ";":
            return statement, position, False
        statement.append(token)


def read_module(tokens, position):
    module = Module(net_name(tokens[position]).lstrip("\\"))
    header, position, _ = split_statements(tokens, position + 1)
    module.port_order = [token for token in header if token not in "(),"]
    while True:
        statement, position, ended = split_statements(tokens, position)
        if ended:
            if statement:
                raise NetlistError(f"statement without ; before endmodule in {module.name}")
            return module, position
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            read_declaration(module, statement)
        elif keyword == "assign":
            equal = statement.index("=")
            left = expression(statement[1:equal], module)
            right = expression(statement[equal + 1:], module)
            if len(left) != len(right):
                raise NetlistError(f"width mismatch in assign in {module.name}")
            module.aliases.extend(zip(left, right))
        else:
            read_instance(module, statement)


def read_declaration(module, statement):
    msb = lsb = None
    names = statement[1:]
    if names and names[0] == "[":
        msb, lsb = int(names[1]), int(names[3])
        names = names[5:]
    for name in names:
        if name == ",":
            continue
        if statement[0] == "wire":
            module.wires[net_name(name)] = (msb, lsb)
        else:
            module.ports[net_name(name)] = (statement[0], msb, lsb)


def expression(tokens, module):
    """Bit nets of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        for token in tokens[1:-1]:
            if token == ",":
                bits.extend(expression(part, module))
                part = []
            else:
                part.append(token)
        bits.extend(expression(part, module))
        return bits
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        radix = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if any(digit in "xXzZ" for digit in digits):
            raise NetlistError(f"unknown constant {tokens[0]}")
        number = int(digits, radix)
        return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
    name = net_name(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 1:
        if name in module.ports:
            return module.port_bits(name)
        if name in module.wires:
            return bus_bits(name, *module.wires[name])
        return [name]
    raise NetlistError(f"cannot read connection {' '.join(tokens)}")


def read_instance(module, statement):
    master = statement[0]
    instance = Instance(net_name(statement[1]).lstrip("\\"), master)
    if statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"cannot read instance statement {' '.join(statement[:6])}")
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise NetlistError(f"positional connection on {instance.name}")
        pin = body[position + 1]
        depth = 0
        end = position + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        instance.pins[pin] = expression(body[position + 3:end], module)
        position = end + 1
    if instance.name in module.instances:
        raise NetlistError(f"instance {instance.name} appears twice")
    module.instances[instance.name] = instance


class Connectivity:
    """Driver and loads of every bit net of one module.

    pins maps each master to {pin: (direction, pin bits, most significant first)}.
    Ends are (instance name, pin bit), or ("", port bit) for a port.
    """

    def __init__(self, module, pins):
        self.module = module
        self.alias = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        self.unknown = set()
        for direction in ("input", "output", "inout"):
            for bit in module.bits(direction):
                self.attach("", bit, self.find(bit), direction == "output")
        for instance in module.instances.values():
            if instance.master not in pins:
                self.unknown.add(instance.master)
                continue
            master_pins = pins[instance.master]
            for pin, nets in instance.pins.items():
                if pin not in master_pins:
                    raise NetlistError(f"{instance.name}: {instance.master} has no pin {pin}")
                direction, bits = master_pins[pin]
                if nets and len(nets) != len(bits):
                    raise NetlistError(f"{instance.name}.{pin}: {len(nets)} nets on {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    self.attach(instance.name, bit, self.find(net), direction == "input")

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[left] = right

    def attach(self, instance, bit, net, is_load):
        self.net_of[(instance, bit)] = net
        if is_load:
            self.loads[net].append((instance, bit))
            return
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers, {self.driver[net]} and {(instance, bit)}")
        self.driver[net] = (instance, bit)


def vt_free(master):
    """Cell name with its threshold suffix removed (NAND2x1_ASAP7_75t_SL -> NAND2x1)."""
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
