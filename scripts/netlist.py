import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.loads = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_expression(tokens, module):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if re.match(r"\d+'", token):
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            if base != "b":
                value = int(digits, 16 if base == "h" else 10)
                digits = format(value, f"0{width}b")
            bits.extend(f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:])
            position += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            bits.append(f"{name}[{tokens[position + 2]}]")
            position += 4
        elif position + 5 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == ":":
            msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            position += 6
        else:
            bits.extend(module.bits(name))
            position += 1
    return bits


def read(paths):
    """Modules of the given netlists by name."""
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = strip_comments(stream.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1).lstrip("\\"))
            module.ports = [port.strip().lstrip("\\") for port in match.group(2).split(",") if port.strip()]
            for statement in match.group(3).split(";"):
                tokens = TOKEN.findall(statement)
                if not tokens:
                    continue
                keyword = tokens[0]
                if keyword in ("input", "output", "inout", "wire"):
                    rest = tokens[1:]
                    bus = None
                    if rest and rest[0] == "[":
                        bus = (int(rest[1]), int(rest[3]))
                        rest = rest[5:]
                    for name in rest:
                        if name == ",":
                            continue
                        name = name.lstrip("\\")
                        if bus:
                            module.ranges[name] = bus
                        if keyword != "wire":
                            module.directions[name] = keyword
                elif keyword == "assign":
                    equals = tokens.index("=")
                    left = parse_expression(tokens[1:equals], module)
                    right = parse_expression(tokens[equals + 1:], module)
                    if len(left) != len(right):
                        raise ValueError(f"{module.name}: assign of unequal widths: {statement.strip()}")
                    module.assigns.extend(zip(left, right))
                else:
                    module.instances.append(parse_instance(tokens, module, statement))
            modules[module.name] = module
    for module in modules.values():
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for offset, bit in enumerate(bits):
                    module.loads.setdefault(bit, []).append((instance, pin, offset))
    return modules


def parse_instance(tokens, module, statement):
    if len(tokens) < 3 or tokens[2] != "(":
        raise ValueError(f"{module.name}: cannot read statement: {statement.strip()[:120]}")
    master = tokens[0].lstrip("\\")
    name = tokens[1].lstrip("\\")
    pins = {}
    position = 3
    while position < len(tokens):
        if tokens[position] == ".":
            pin = tokens[position + 1].lstrip("\\")
            depth = 0
            start = position + 3
            end = start
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = parse_expression(tokens[start:end], module)
            position = end + 1
        else:
            position += 1
    return Instance(master, name, pins)
