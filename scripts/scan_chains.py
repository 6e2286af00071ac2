import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)x")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.port_order = []
        self.instances = {}
        self.parent = {}
        self.loads = {}
        self.port_bits = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root != second_root:
            self.parent[first_root] = second_root

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError("expected '%s', found '%s' near token %d" % (expected, token, self.position))
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base]) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
            count = int(width)
            if number is None:
                return ["1'bx"] * count
            return ["1'b%d" % ((number >> index) & 1) for index in range(count - 1, -1, -1)]
        name = strip_name(token)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return module.bits(name)


def parse_modules(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokenize(open(path).read()))
        while parser.peek() is not None:
            if parser.take() != "module":
                continue
            module = Module(strip_name(parser.take()))
            if module.name in modules:
                raise NetlistError("module %s defined twice" % module.name)
            parse_module(parser, module)
            modules[module.name] = module
    return modules


def parse_module(parser, module):
    parser.take("(")
    while parser.peek() != ")":
        token = parser.take()
        if token != ",":
            module.port_order.append(strip_name(token))
    parser.take(")")
    parser.take(";")
    pending = []
    while True:
        token = parser.take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            declared = None
            if parser.peek() == "[":
                declared = parser.range()
            while True:
                name = strip_name(parser.take())
                module.ranges[name] = declared
                if token != "wire":
                    module.ports[name] = token
                if parser.take() == ";":
                    break
        elif token == "assign":
            left = parser.expression(module)
            parser.take("=")
            right = parser.expression(module)
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError("assign of unequal widths in %s" % module.name)
            pending.append(list(zip(left, right)))
        else:
            master = strip_name(token)
            if parser.peek() == "#":
                raise NetlistError("parameterized instance of %s in %s" % (master, module.name))
            name = strip_name(parser.take())
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                parser.take(".")
                pin = strip_name(parser.take())
                parser.take("(")
                pins[pin] = parser.expression(module)
                parser.take(")")
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            module.instances[name] = (master, pins)
    for pairs in pending:
        for left, right in pairs:
            module.join(left, right)
    for name in module.ports:
        for bit in module.bits(name):
            module.port_bits.setdefault(module.find(bit), []).append((name, bit))
    for name, (master, pins) in module.instances.items():
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                if bit.startswith("1'b"):
                    continue
                module.loads.setdefault(module.find(bit), []).append((name, pin, index))


class Design:
    def __init__(self, paths, top):
        self.modules = parse_modules(paths)
        if top not in self.modules:
            raise NetlistError("no module %s in %s" % (top, " ".join(paths)))
        self.top = top

    def submodule_port_bit(self, master, pin, index):
        module = self.modules[master]
        bits = module.bits(pin)
        return bits[index]

    def parent_bit(self, path, port_bit):
        parent_path = path[:-1]
        parent = self.module_at(parent_path)
        master, pins = parent.instances[path[-1]]
        child = self.modules[master]
        name = re.sub(r"\[\d+\]$", "", port_bit)
        position = child.bits(name).index(port_bit)
        connected = pins.get(name)
        if connected is None:
            return parent_path, None
        return parent_path, connected[position]

    def module_at(self, path):
        module = self.modules[self.top]
        for instance in path:
            module = self.modules[module.instances[instance][0]]
        return module

    def next_element(self, path, bit, scan_out):
        # Walk forward from one net through buffers, inverters, lockup latches and levels of hierarchy until
        # a scan input or the chain's output port. Other loads are the function and are left behind.
        endpoints = []
        seen = set()
        stack = [(path, bit, 0, [])]
        while stack:
            path, bit, inversions, latches = stack.pop()
            module = self.module_at(path)
            root = module.find(bit)
            if (path, root) in seen:
                continue
            seen.add((path, root))
            for name, port_bit in module.port_bits.get(root, []):
                if module.ports[name] == "input":
                    continue
                if not path:
                    if port_bit == scan_out:
                        endpoints.append(("out", (), port_bit, inversions, latches))
                    continue
                parent_path, parent_bit = self.parent_bit(path, port_bit)
                if parent_bit is not None and not parent_bit.startswith("1'b"):
                    stack.append((parent_path, parent_bit, inversions, latches))
            for instance, pin, index in module.loads.get(root, []):
                master, pins = module.instances[instance]
                if master in self.modules:
                    child = self.modules[master]
                    if child.ports.get(pin) == "input":
                        stack.append((path + (instance,), self.submodule_port_bit(master, pin, index), inversions, latches))
                    continue
                if pin in OUTPUT_PINS:
                    continue
                if SCAN_FLOP.match(master) and pin == "SI":
                    endpoints.append(("flop", path + (instance,), master, inversions, latches))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((path, pins["Y"][0], inversions, latches))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((path, pins["Y"][0], inversions + 1, latches))
                elif LATCH.match(master) and pin == "D":
                    stack.append((path, pins["Q"][0], inversions, latches + ["/".join(path + (instance,))]))
        return endpoints

    def trace(self, chain, scan_in="scan_in", scan_out="scan_out"):
        top = self.modules[self.top]
        if scan_in not in top.ports or scan_out not in top.ports:
            raise NetlistError("%s has no %s or %s port" % (self.top, scan_in, scan_out))
        start = "%s[%d]" % (scan_in, chain)
        end = "%s[%d]" % (scan_out, chain)
        flops = []
        latches = []
        inverters = 0
        path, bit = (), start
        visited = set()
        while True:
            endpoints = self.next_element(path, bit, end)
            if not endpoints:
                where = "/".join(path + (bit,))
                raise NetlistError("chain %d stops at %s after %d flops" % (chain, where, len(flops)))
            if len(endpoints) > 1:
                names = ", ".join("/".join(endpoint[1]) or endpoint[2] for endpoint in endpoints[:4])
                raise NetlistError("chain %d forks after %d flops: %s" % (chain, len(flops), names))
            kind, element, master, inversions, crossed = endpoints[0]
            inverters += inversions
            latches += crossed
            if kind == "out":
                return {"chain": chain, "flops": flops, "latches": latches, "inverters": inverters}
            if element in visited:
                raise NetlistError("chain %d loops at %s" % (chain, "/".join(element)))
            visited.add(element)
            module = self.module_at(element[:-1])
            pins = module.instances[element[-1]][1]
            output = "QN" if "QN" in pins else "Q"
            flops.append(("/".join(element), master, output))
            path, bit = element[:-1], pins[output][0]

    def leaf_cells(self, path=()):
        module = self.module_at(path)
        for name, (master, pins) in module.instances.items():
            if master in self.modules:
                yield from self.leaf_cells(path + (name,))
            else:
                yield path + (name,), master


def inversions(chain):
    return chain["inverters"] + sum(1 for _, _, output in chain["flops"] if output == "QN")


def balance(lengths):
    shortest = min(lengths)
    longest = max(lengths)
    spread = (longest - shortest) / shortest if shortest else float("inf")
    return shortest, longest, spread
