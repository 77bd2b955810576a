import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Parser:
    def __init__(self, text, source):
        self.items = tokens(text)
        self.at = 0
        self.source = source

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.source}: expected {expected!r}, found {token!r}")
        self.at += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    # a connection as a list of bit names, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        if self.peek() != "[":
            return module.bits(token)
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{token}[{high}]"]


def read_modules(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            found.update(Parser(handle.read(), path).modules())
    return found


def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in re.finditer(r'\b(cell|pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)', text):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell = name
                outputs.setdefault(cell, set())
            elif kind:
                pin = name
            elif direction == "output" and cell and pin:
                outputs[cell].add(pin)
    return outputs


# instances of the named masters below a module, by hierarchical name
def instances(modules, module_name, masters, prefix=""):
    found = []
    for instance in modules[module_name].instances:
        if instance.master in masters:
            found.append((prefix + instance.name, instance.master))
        if instance.master in modules:
            found += instances(modules, instance.master, masters, prefix + instance.name + ".")
    return found


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = dict(outputs)
        for module in modules.values():
            self.outputs[module.name] = {port for port, kind in module.directions.items() if kind == "output"}
        self.drivers = {name: self.index(module) for name, module in modules.items()}

    def index(self, module):
        drivers = {}
        for instance in module.instances:
            if instance.master not in self.outputs:
                raise NetlistError(f"{module.name}: no model for {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin not in self.outputs[instance.master]:
                    continue
                for position, bit in enumerate(self.pin_bits(instance, pin)):
                    drivers[bits[position]] = (instance, bit)
        for target, source in module.assigns:
            for position, bit in enumerate(target):
                drivers[bit] = ("assign", source[position])
        return drivers

    def pin_bits(self, instance, pin):
        if instance.master in self.modules:
            return self.modules[instance.master].bits(pin)
        width = len(instance.pins[pin])
        return [f"{pin}[{index}]" for index in reversed(range(width))] if width > 1 else [pin]


class Chain:
    def __init__(self):
        self.flops = 0
        self.inversions = 0
        self.latches = []
        self.blocks = []
        self.start = None


# walk a scan chain back from an output port to the input port that feeds it
def trace_chain(design, module_name, port_bit, path=""):
    chain = Chain()
    module = design.modules[module_name]
    drivers = design.drivers[module_name]
    net = port_bit
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"{module_name}: the chain from {port_bit} loops at {net}")
        seen.add(net)
        base = net.split("[")[0]
        if net not in drivers:
            if module.directions.get(base) == "input":
                chain.start = net
                return chain
            raise NetlistError(f"{module_name}: net {net} on the chain from {port_bit} has no driver")
        instance, pin = drivers[net]
        if instance == "assign":
            net = pin
            continue
        master = instance.master
        if master in design.modules:
            inner = trace_chain(design, master, pin, path + instance.name + ".")
            chain.flops += inner.flops
            chain.inversions += inner.inversions
            chain.latches += inner.latches
            chain.blocks.append((path + instance.name, pin, inner.start))
            chain.blocks += inner.blocks
            inner_base = inner.start.split("[")[0]
            position = design.modules[master].bits(inner_base).index(inner.start)
            net = instance.pins[inner_base][position]
        elif master.startswith("SDFH") and pin == "QN":
            chain.flops += 1
            chain.inversions += 1
            net = instance.pins["SI"][0]
        elif master.startswith("DFFHQN") and pin == "QN":
            chain.flops += 1
            chain.inversions += 1
            net = instance.pins["D"][0]
        elif master.startswith("DLL") and pin == "Q":
            chain.latches.append(path + instance.name)
            net = instance.pins["D"][0]
        elif re.match(r"(BUF|HB)", master):
            net = instance.pins["A"][0]
        elif re.match(r"(INV|CKINV)", master):
            chain.inversions += 1
            net = instance.pins["A"][0]
        else:
            raise NetlistError(f"{module_name}: {master} {instance.name} on the chain from {port_bit}")
