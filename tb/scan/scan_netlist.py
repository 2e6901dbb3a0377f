import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")
COMMENT = re.compile(r"/\*.*?\*/|(?<!\S)//[^\n]*", re.S)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")

# Cells that pass the scan path on from A to Y. Repair and hold fixing can put any of them on a link.
TRANSPARENT = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_REGISTER = re.compile(r"^(DFF|DHL|DLL)")


class NetlistError(Exception):
    pass


def base_name(master):
    return FLAVOUR.sub("", master)


def clean(name):
    return name.lstrip("\\")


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
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Parser:
    def __init__(self, text, source):
        text = ATTRIBUTE.sub(" ", COMMENT.sub(" ", text))
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token
        if not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"{self.source}: expected a name, found '{token}' at token {self.position}")
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise NetlistError(f"{self.source}: '{token}' outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            self.take()
            width, value = token.split("'")
            radix = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["1'bx"] * int(width)
            number = int(digits, radix)
            return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take()
            second = int(self.take())
            self.take("]")
            step = -1 if first >= second else 1
            return [f"{name.rstrip()}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameterised instance of {master} in {module.name}")
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            for offset, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            for name, module in Parser(handle.read(), path).modules().items():
                if name in modules:
                    raise NetlistError(f"{path}: module {name} is defined twice")
                modules[name] = module
    return modules


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.own = []
        self.inverted = False
        self.end = None
        self.errors = []

    @property
    def length(self):
        return len(self.flops)


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.traced = {}

    def loads(self, module):
        loads = {}
        for master, name, pins in module.instances:
            base = base_name(master)
            if TRANSPARENT.match(base) and "A" in pins and "Y" in pins:
                loads.setdefault(pins["A"], []).append(("cell", name, pins["Y"], bool(INVERTING.match(base))))
            elif SCAN_FLOP.match(base) and "SI" in pins:
                loads.setdefault(pins["SI"], []).append(("flop", name, pins.get("QN"), True))
            elif master in self.modules:
                for pin, net in pins.items():
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        loads.setdefault(net, []).append(("block", name, (master, int(match.group(1)), pins), False))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("cell", "assign " + left, left, False))
        return loads

    def reach(self, module, loads, outputs, start):
        """Scan inputs and scan outputs reached from one net through buffers, inverters and assigns."""
        found = []
        pending = [(start, False)]
        seen = {start}
        while pending:
            net, inverted = pending.pop()
            if net in outputs:
                found.append(("port", net, None, inverted))
            for kind, name, onward, inverting in loads.get(net, []):
                if kind == "cell":
                    if onward not in seen:
                        seen.add(onward)
                        pending.append((onward, inverted ^ inverting))
                else:
                    found.append((kind, name, onward, inverted))
        return found

    def trace(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        loads = self.loads(module)
        outputs = {bit for bit in module.port_bits("output") if re.fullmatch(r"scan_out\[\d+\]", bit)}
        starts = [bit for bit in module.port_bits("input") if re.fullmatch(r"scan_in\[\d+\]", bit)]
        chains = {}
        for start in starts:
            chain = Chain(int(re.search(r"\d+", start).group()))
            self.follow(module, loads, outputs, start, chain)
            chains[chain.index] = chain

        chained = {flop for chain in chains.values() for flop in chain.own}
        flops = [inst for master, inst, _ in module.instances if SCAN_FLOP.match(base_name(master))]
        inside = sum(self.trace(master)["total"] for master, _, _ in module.instances if master in self.modules)
        result = {
            "chains": chains,
            "flops": len(flops),
            "total": len(flops) + inside,
            "unchained": [flop for flop in flops if flop not in chained],
            "plain": [inst for master, inst, _ in module.instances if PLAIN_REGISTER.match(base_name(master))],
        }
        self.traced[name] = result
        return result

    def follow(self, module, loads, outputs, start, chain):
        net = start
        last = start
        visited = set()
        while True:
            found = self.reach(module, loads, outputs, net)
            if not found:
                chain.errors.append(f"broken after {clean(last)}: net {clean(net)} reaches no scan input and no scan_out")
                return
            if len(found) > 1:
                names = ", ".join(f"{kind} {clean(name)}" for kind, name, _, _ in found[:4])
                chain.errors.append(f"forks after {clean(last)} into {names}")
                return
            kind, name, onward, inverted = found[0]
            chain.inverted ^= inverted
            if kind == "port":
                chain.end = int(re.search(r"\d+", name).group())
                if chain.end != chain.index:
                    chain.errors.append(f"ends at {name}, not scan_out[{chain.index}]")
                return
            if name in visited:
                chain.errors.append(f"loops back to {clean(name)}")
                return
            visited.add(name)
            if kind == "flop":
                chain.flops.append(name)
                chain.own.append(name)
                chain.inverted ^= True
                if onward is None:
                    chain.errors.append(f"{clean(name)} has no QN net")
                    return
                net = onward
            else:
                master, index, pins = onward
                inner = self.trace(master)["chains"].get(index)
                if inner is None:
                    chain.errors.append(f"{clean(name)} ({master}) has no scan_in[{index}]")
                    return
                if inner.errors:
                    chain.errors.append(f"passes {clean(name)} chain {index}, which is broken")
                    return
                chain.flops.extend(f"{name}/{flop}" for flop in inner.flops)
                chain.inverted ^= inner.inverted
                net = pins.get(f"scan_out[{index}]")
                if net is None:
                    chain.errors.append(f"{clean(name)} scan_out[{index}] is not connected")
                    return
            last = name
