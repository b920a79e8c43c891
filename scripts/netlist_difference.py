#!/usr/bin/env python3
"""Functional difference of two gate netlists of one design, by biased random simulation.

Every register input, clock-gate enable, macro input and output port of the first
netlist is compared with the same point of the second, each a function of the ports and
of the register and macro outputs, which are matched by instance name. Where a point
differs, the nets of the first netlist that can take part in the patch are searched.
"""

import argparse
import glob
import gzip
import json
import random
import re
import sys

LANES = 256
MASK = (1 << LANES) - 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                position = pin_start
                while depth and position < len(body):
                    if body[position] == "{":
                        depth += 1
                    elif body[position] == "}":
                        depth -= 1
                    position += 1
                pin_body = body[pin_start:position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 2000])
                if bus.group(1) not in pins and direction:
                    pins[bus.group(1)] = (direction.group(1), None)
            # a macro's outputs have no function: it is a boundary like a register
            if any(direction == "output" and function is None for direction, function in pins.values()):
                sequential = True
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def read_module_ports(path, cells):
    """A hardened block, known by the port list of its RTL, as a boundary cell."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    match = re.search(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not match:
        raise SystemExit("no module header in %s" % path)
    pins = {}
    for direction, name in re.findall(r"\b(input|output)\b[^,;]*?(\w+)\s*(?=,|$)", match.group(3), re.M):
        pins[name] = (direction, None)
    if not pins:
        raise SystemExit("no ports in the header of %s" % path)
    cells[match.group(1)] = {"sequential": True, "pins": pins}


def compile_function(text, inputs):
    expression = text
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % re.escape(pin), "v[%r]" % pin, expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = compile("(%s) & MASK" % expression, text, "eval")
    return lambda v: eval(code, {"MASK": MASK}, {"v": v})


def tokens_of(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")
    return pattern.findall(text)


class Netlist:
    def __init__(self, path, cells):
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.cells = cells
        statements = text.split(";")
        for statement in statements:
            tokens = tokens_of(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                continue
            if head in ("input", "output", "wire", "inout"):
                self.declare(tokens)
            elif head == "assign":
                equal = tokens.index("=")
                left = self.bits(tokens[1:equal])
                right = self.bits(tokens[equal + 1:])
                if len(left) != len(right):
                    raise SystemExit("assign of unequal widths: %s" % statement.strip())
                for target, source in zip(left, right):
                    self.driver[target] = ("assign", source)
            elif head == "endmodule":
                continue
            elif len(tokens) > 2 and tokens[2] == "(":
                self.instance(tokens)
        for name in self.inputs:
            for bit in self.expand(name):
                self.driver[bit] = ("input", bit)

    def declare(self, tokens):
        kind = tokens[0]
        rest = tokens[1:]
        width = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            high, low = int(rest[1]), int(rest[3])
            width = (high, low)
            rest = rest[close + 1:]
        for token in rest:
            if token in (",", "signed"):
                continue
            name = token.lstrip("\\")
            self.widths[name] = width
            if kind == "input":
                self.inputs.append(name)
            elif kind == "output":
                self.outputs.append(name)

    def expand(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def bits(self, tokens):
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", token)
            if constant:
                size = int(constant.group(1))
                base = {"b": 2, "h": 16, "d": 10}[constant.group(2)]
                digits = constant.group(3).replace("_", "").lower()
                value = int(re.sub("[xz]", "0", digits), base)
                result.extend("const%d" % ((value >> bit) & 1) for bit in range(size - 1, -1, -1))
                index += 1
                continue
            name = token.lstrip("\\")
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                close = tokens.index("]", index)
                inside = tokens[index + 2:close]
                if ":" in inside:
                    high, low = int(inside[0]), int(inside[2])
                    step = -1 if high >= low else 1
                    result.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
                else:
                    result.append("%s[%s]" % (name, inside[0]))
                index = close + 1
            else:
                result.extend(self.expand(name))
                index += 1
        return result

    def instance(self, tokens):
        cell = tokens[0]
        name = tokens[1].lstrip("\\")
        connections = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                position = start
                while position < len(tokens):
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    position += 1
                connections[pin] = self.bits(tokens[start:position])
                index = position + 1
            else:
                index += 1
        self.instances[name] = (cell, connections)
        library = self.cells.get(cell)
        for pin, nets in connections.items():
            direction = library["pins"].get(pin, ("", None))[0] if library else "input"
            for offset, net in enumerate(nets):
                if direction == "output":
                    self.driver[net] = ("cell", name, pin, offset)
                else:
                    self.loads.setdefault(net, []).append((name, pin, offset))


def register_key(name):
    return re.sub(r"\$.*$", "", name)


class Simulator:
    # density: 0 draws each bit of a state or port at one half; -n ANDs n more random words
    # into it (ones at 2^-(n+1)), +n ORs them (zeros at 2^-(n+1)), which reaches the states
    # near reset, where most registers are 0, that uniform draws almost never give
    def __init__(self, netlist, assignment, density=0):
        self.netlist = netlist
        self.assignment = assignment
        self.density = density
        self.values = {"const0": 0, "const1": MASK}
        self.functions = {}

    def variable(self, key):
        if key not in self.assignment:
            word = random.getrandbits(LANES)
            for _ in range(abs(self.density)):
                other = random.getrandbits(LANES)
                word = word & other if self.density < 0 else word | other
            self.assignment[key] = word
        return self.assignment[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
            elif source[0] == "input":
                self.values[current] = self.variable(("port", current))
                stack.pop()
            elif source[0] == "assign":
                if source[1] in self.values:
                    self.values[current] = self.values[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
            else:
                _, name, pin, offset = source
                cell, connections = self.netlist.instances[name]
                library = self.netlist.cells.get(cell)
                if library is None or library["sequential"] or library["pins"][pin][1] is None:
                    self.values[current] = self.variable(("state", register_key(name), pin, offset))
                    stack.pop()
                    continue
                missing = [connections[input_pin][0] for input_pin in connections
                           if library["pins"].get(input_pin, ("",))[0] == "input"
                           and connections[input_pin][0] not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (cell, pin)
                if key not in self.functions:
                    inputs = [p for p, (direction, _) in library["pins"].items() if direction == "input"]
                    self.functions[key] = compile_function(library["pins"][pin][1], inputs)
                values = {input_pin: self.values[nets[0]] for input_pin, nets in connections.items()
                          if library["pins"].get(input_pin, ("",))[0] == "input"}
                self.values[current] = self.functions[key](values)
                stack.pop()
        return self.values[net]


def compare_points(netlist):
    points = {}
    for name, (cell, connections) in netlist.instances.items():
        library = netlist.cells.get(cell)
        sequential = library is None or library["sequential"]
        if not sequential:
            continue
        for pin, nets in connections.items():
            direction = library["pins"].get(pin, ("", None))[0] if library else None
            if library is not None and direction != "input":
                continue
            if library is None:
                raise SystemExit("no Liberty cell %s for %s" % (cell, name))
            if pin.upper() in ("CLK", "CK", "CLOCK"):
                continue
            for offset, net in enumerate(nets):
                points[("pin", register_key(name), pin, offset)] = net
    for name in netlist.outputs:
        for bit in netlist.expand(name):
            points[("port", bit)] = bit
    return points


def biased_ports(assignment, netlist, bias):
    for port, value in bias.items():
        width = netlist.widths.get(port)
        bits = netlist.expand(port)
        lanes = [random.getrandbits(len(bits)) if random.random() < 0.5 else value for _ in range(LANES)]
        for index, bit in enumerate(bits):
            position = len(bits) - 1 - index
            word = 0
            for lane, lane_value in enumerate(lanes):
                word |= ((lane_value >> position) & 1) << lane
            assignment[("port", bit)] = word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="RTL of hardened blocks, read for their ports")
    parser.add_argument("--bias", action="append", default=[], help="PORT=VALUE, held in half the lanes")
    parser.add_argument("--rounds", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--decode", help="PORT=VALUE: search the old netlist for terms of this address decode")
    parser.add_argument("--json")
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    paths = []
    for pattern in arguments.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    cells = read_liberty(paths)
    for path in arguments.block:
        read_module_ports(path, cells)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    bias = {}
    for item in arguments.bias:
        port, value = item.split("=")
        bias[port] = int(value, 0)

    old_points = compare_points(old)
    new_points = compare_points(new)
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    if only_old or only_new:
        print("unmatched points: %d in the old netlist, %d in the new, e.g. %s" %
              (len(only_old), len(only_new), (only_old + only_new)[:4]))
        return 1
    points = sorted(old_points)

    differing = {}
    rounds = []
    for round_index in range(arguments.rounds):
        assignment = {}
        biased_ports(assignment, old, bias)
        old_sim = Simulator(old, assignment)
        new_sim = Simulator(new, assignment)
        for point in points:
            difference = old_sim.value(old_points[point]) ^ new_sim.value(new_points[point])
            if difference:
                record = differing.setdefault(point, {"lanes": 0, "rises": 0})
                record["lanes"] += bin(difference).count("1")
                record["rises"] += bin(difference & new_sim.value(new_points[point])).count("1")
        rounds.append((assignment, old_sim.values, {point: new_sim.value(new_points[point]) for point in points}))

    # kinds of compared points
    kinds = {}
    for point in points:
        if point[0] == "port":
            kind = "output ports"
        else:
            instance = next(name for name in old.instances if register_key(name) == point[1])
            library = old.cells.get(old.instances[instance][0])
            if library and any(function for direction, function in library["pins"].values() if direction == "output"):
                kind = "register and clock-gate inputs"
            else:
                kind = "macro inputs"
        kinds[kind] = kinds.get(kind, 0) + 1
    print("points: " + ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())))

    # nets of the old netlist that a patch can reuse: an enable that, with the decode,
    # gives every differing point, and terms of the decode itself
    reuse = {}
    if arguments.decode and differing:
        port, value = arguments.decode.split("=")
        value = int(value, 0)
        bits = old.expand(port)
        width = len(bits)
        literals = []
        for index, bit in enumerate(bits):
            position = width - 1 - index
            literals.append((bit, (value >> position) & 1))
        enables = None
        terms = {}
        decodes = []
        for assignment, old_values, new_values in rounds:
            literal_values = [assignment[("port", bit)] if polarity else ~assignment[("port", bit)] & MASK
                              for bit, polarity in literals]
            decode = MASK
            for word in literal_values:
                decode &= word
            decodes.append(decode)
            nets = [net for net, word in old_values.items() if not net.startswith("const")]
            fitting = set()
            for net in nets:
                word = old_values[net]
                if all(((old_values[old_points[point]] | (word & decode)) ^ new_values[point]) == 0 for point in differing):
                    fitting.add(net)
            enables = fitting if enables is None else enables & fitting
            subset_words = {}
            for mask in range(1, 1 << width):
                if bin(mask).count("1") < 2:
                    continue
                word = MASK
                for index in range(width):
                    if mask >> index & 1:
                        word &= literal_values[index]
                subset_words.setdefault(word, []).append(mask)
                subset_words.setdefault(~word & MASK, []).append(-mask)
            for net in nets:
                found = subset_words.get(old_values[net], [])
                key = net
                if key not in terms:
                    terms[key] = set(found)
                else:
                    terms[key] &= set(found)
        def describe(mask):
            names = [("" if polarity else "~") + bit for index, (bit, polarity) in enumerate(literals) if abs(mask) >> index & 1]
            text = " & ".join(names)
            return text if mask > 0 else "~(" + text + ")"
        def driver(net):
            source = old.driver.get(net)
            return {"net": net, "instance": source[1], "pin": source[2]} if source and source[0] == "cell" else {"net": net}
        reuse["enable"] = [driver(net) for net in sorted(enables or [])]

        # With no single net, two nets of the old next-state logic may give the enable
        # together, as where synthesis folded the register's reset into its enable.
        if not enables:
            cone = set()
            frontier = [old_points[point] for point in differing]
            for _ in range(3):
                reached = []
                for net in frontier:
                    source = old.driver.get(net)
                    if not source or source[0] != "cell":
                        continue
                    cell, connections = old.instances[source[1]]
                    library = old.cells.get(cell)
                    if library is None or library["sequential"]:
                        continue
                    for pin, nets in connections.items():
                        if library["pins"].get(pin, ("", None))[0] != "input":
                            continue
                        for item in nets:
                            if item not in cone and not item.startswith("const") and old.driver.get(item, ("",))[0] == "cell":
                                cone.add(item)
                                reached.append(item)
                frontier = reached
            # A net of the pair may also be read inverted, through a spare inverter, so that a
            # lightly loaded net can stand for the heavily loaded inverse that drives the
            # registers. Of the pairs that fit, the one whose busier net has the fewest loads
            # is taken.
            candidates = [(net, polarity) for net in sorted(cone) for polarity in (True, False)]
            def value(values, candidate):
                return values[candidate[0]] if candidate[1] else ~values[candidate[0]] & MASK
            pairs = None
            for (assignment, old_values, new_values), decode in zip(rounds, decodes):
                fitting = set()
                for index, first in enumerate(candidates):
                    for second in candidates[index + 1:]:
                        if first[0] == second[0]:
                            continue
                        word = value(old_values, first) & value(old_values, second) & decode
                        if all(((old_values[old_points[point]] | word) ^ new_values[point]) == 0 for point in differing):
                            fitting.add((first, second))
                pairs = fitting if pairs is None else pairs & fitting
            if pairs:
                def busiest(pair):
                    return (max(len(old.loads.get(net, [])) for net, _ in pair), not all(polarity for _, polarity in pair), pair)
                best = min(pairs, key=busiest)
                reuse["enable_pair"] = []
                for net, polarity in best:
                    entry = driver(net)
                    entry["inverted"] = not polarity
                    reuse["enable_pair"].append(entry)
                print("enable pair: %s, of %d pairs" % (reuse["enable_pair"], len(pairs)))
        reuse["terms"] = []
        for net, masks in sorted(terms.items()):
            for mask in sorted(masks):
                entry = driver(net)
                entry["term"] = describe(mask)
                entry["literals"] = [bits_name for bits_name in describe(abs(mask)).split(" & ")]
                entry["inverted"] = mask < 0
                reuse["terms"].append(entry)
        for entry in reuse["enable"]:
            print("enable: %s" % entry)
        for entry in reuse["terms"]:
            print("term: %s is %s" % (entry.get("instance", entry["net"]), entry["term"]))
    print("compared %d points in %d rounds of %d lanes" % (len(points), arguments.rounds, LANES))
    for point, record in sorted(differing.items()):
        print("differs: %s, in %d lanes, %d of them 0 to 1" % (" ".join(map(str, point[1:])), record["lanes"], record["rises"]))
    if not differing:
        print("no point differs")
    if arguments.json:
        with open(arguments.json, "w") as stream:
            json.dump({"points": len(points), "kinds": kinds, "reuse": reuse, "differing": [
                {"point": list(point), "net_old": old_points[point], "net_new": new_points[point],
                 "lanes": record["lanes"], "rises": record["rises"]} for point, record in sorted(differing.items())]},
                stream, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
