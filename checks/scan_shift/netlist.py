# =============================================================================
#  netlist.py  --  structural Verilog reader for routed netlists
# =============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


def plain(name):
    # Escaped names lose their backslash, so that they compare with the
    # plan's names once its DEF escapes are taken out too.
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for name in self.order if self.ports[name] == direction for bit in self.bits(name)]


# =============================================================================
#  Expressions
# =============================================================================


def expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expression(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        return ["const"] * int(token.split("'")[0]), position + 1
    name = plain(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)], position + 5
        return ["%s[%d]" % (name, high)], position + 3
    return module.bits(name), position


# =============================================================================
#  Modules
# =============================================================================


def read(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(plain(tokens[position + 1]))
            position = tokens.index(";", position) + 1
            while tokens[position] != "endmodule":
                position = statement(tokens, position, module)
            modules[module.name] = module
            position += 1
    return modules


def statement(tokens, position, module):
    keyword = tokens[position]
    end = tokens.index(";", position)
    if keyword in ("input", "output", "inout", "wire"):
        position += 1
        bus = None
        if tokens[position] == "[":
            bus = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        while position < end:
            name = plain(tokens[position])
            if bus:
                module.ranges[name] = bus
            if keyword != "wire":
                module.ports[name] = keyword
                module.order.append(name)
            position += 2
        return end + 1
    if keyword == "assign":
        target, position = expression(tokens, position + 1, module)
        source, position = expression(tokens, position + 1, module)
        module.assigns += list(zip(target, source))
        return end + 1
    master = plain(keyword)
    name = plain(tokens[position + 1])
    pins = {}
    position += 3
    while tokens[position] == ".":
        pin = plain(tokens[position + 1])
        bits, position = expression(tokens, position + 3, module)
        pins[pin] = bits
        position += 1
        if tokens[position] == ",":
            position += 1
    module.instances[name] = (master, pins)
    return end + 1


# =============================================================================
#  Connectivity
# =============================================================================


class Connections:
    """Loads of every net bit, and the instance pin bits of each net."""

    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                child = modules.get(master)
                pin_bits = child.bits(pin) if child else [pin]
                if len(pin_bits) != len(bits):
                    pin_bits = ["%s[%d]" % (pin, len(bits) - 1 - index) for index in range(len(bits))] \
                        if len(bits) > 1 else [pin]
                for pin_bit, net in zip(pin_bits, bits):
                    self.loads.setdefault(net, []).append((name, pin_bit))
        self.aliases = {}
        for target, source in module.assigns:
            self.aliases.setdefault(source, []).append(target)

    def pin_net(self, instance, pin_bit, modules):
        master, pins = self.module.instances[instance]
        child = modules.get(master)
        base = pin_bit.split("[")[0]
        if base not in pins:
            return None
        bits = pins[base]
        pin_bits = child.bits(base) if child else [base]
        if len(pin_bits) != len(bits):
            pin_bits = ["%s[%d]" % (base, len(bits) - 1 - index) for index in range(len(bits))] \
                if len(bits) > 1 else [base]
        return dict(zip(pin_bits, bits)).get(pin_bit)
