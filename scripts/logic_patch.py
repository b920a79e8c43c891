#!/usr/bin/env python3
"""Logic patch of a functional change, taken from two synthesized netlists of one design.

The netlists are simulated side by side from the same random ports and register states.
Each register or clock-gate input whose function differs is traced back through the new
netlist until every net reached has an equal, or complementary, net in the old one. The
gates in between are the patch. Where the old netlist drives the point through the same
kind of cell as the new one, only the inputs of that cell that differ are patched, and the
cell is rewired. The patch is written as a Verilog module over the old nets that it reads,
for mapping onto spare-cell kinds, and as JSON with its sources and its sinks.
"""

import argparse
import glob
import itertools
import json
import random
import re
import sys

import netlist_difference as difference


def signatures(netlist, rounds_of):
    words = {}
    for index, simulator in enumerate(rounds_of):
        for net in netlist.driver:
            words.setdefault(net, []).append(simulator.value(net))
    return {net: tuple(value) for net, value in words.items()}


def complement(signature):
    return tuple(~word & difference.MASK for word in signature)


def read_places(path):
    """Centres of the placed cells of a DEF, in microns, by the names that synthesis gave them."""
    places = {}
    units = 1000.0
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not places:
        raise SystemExit("FAIL logic patch: no placed cell in %s" % path)
    return places


def support_of(netlist, cells, net):
    """Registers and ports whose outputs the net reads through logic."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = netlist.driver.get(current)
        if source is None or current.startswith("const"):
            continue
        if source[0] == "input":
            found.add(("port", current))
        elif source[0] == "assign":
            stack.append(source[1])
        else:
            _, name, pin, offset = source
            cell, connections = netlist.instances[name]
            library = cells.get(cell)
            if library is None or library["sequential"] or library["pins"][pin][1] is None:
                found.add(("state", difference.register_key(name), pin, offset))
                continue
            for input_pin, nets in connections.items():
                if library["pins"].get(input_pin, ("",))[0] == "input":
                    stack.append(nets[0])
    return found


def proved_equal(first, first_net, second, second_net, inverted, cells, limit):
    """Whether two nets of two netlists are equal, or complementary, in every state of their
    joint support, by simulation of all its states; None where the support is too large."""
    support = sorted(support_of(first, cells, first_net) | support_of(second, cells, second_net))
    if len(support) > limit:
        return None
    rows = 1 << len(support)
    mask = (1 << min(rows, difference.LANES)) - 1
    for round_index in range(max(1, rows // difference.LANES)):
        assignment = {}
        for position, key in enumerate(support):
            word = 0
            for lane in range(difference.LANES):
                row = (round_index * difference.LANES + lane) % rows
                word |= ((row >> position) & 1) << lane
            assignment[key] = word
        first_word = difference.Simulator(first, dict(assignment)).value(first_net)
        second_word = difference.Simulator(second, dict(assignment)).value(second_net)
        if inverted:
            second_word = ~second_word & difference.MASK
        if (first_word ^ second_word) & mask:
            return False
    return True


def row_chunks(word, round_index, rows):
    """The lanes of a word as rows of a table: pieces of the word with the row of their first bit."""
    if rows <= difference.LANES:
        mask = (1 << rows) - 1
        return [((word >> start) & mask, 0) for start in range(0, difference.LANES, rows)]
    return [(word, (round_index * difference.LANES) % rows)]


def resubstitute(old, new, cells, target, readable, places, anchor, limit, width):
    """A table over nets of the old netlist that gives the target in every state of its support."""
    support = sorted(support_of(new, cells, target))
    if len(support) > limit:
        print("resubstitution of %s: %d registers and ports, more than %d" % (target, len(support), limit))
        return None
    rows = 1 << len(support)
    # Every row is met in at least four lanes, each with its own random values of the other
    # registers and ports, and a net of the old netlist counts only where it takes one value
    # in all lanes of each row.
    rounds = max(8, 4 * rows // difference.LANES)
    target_rows = 0
    known = {}
    unstable = set()
    for round_index in range(rounds):
        assignment = {}
        for position, key in enumerate(support):
            word = 0
            for lane in range(difference.LANES):
                row = (round_index * difference.LANES + lane) % rows
                word |= ((row >> position) & 1) << lane
            assignment[key] = word
        new_sim = difference.Simulator(new, dict(assignment))
        old_sim = difference.Simulator(old, assignment)
        target_word = new_sim.value(target)
        for net in old.driver:
            if net in unstable:
                continue
            word = old_sim.value(net)
            ones, zeros = known.get(net, (0, 0))
            for chunk, offset in row_chunks(word, round_index, rows):
                ones |= chunk << offset
                zeros |= (~chunk & ((1 << min(rows, difference.LANES)) - 1)) << offset
            if ones & zeros:
                unstable.add(net)
                known.pop(net, None)
            else:
                known[net] = (ones, zeros)
        for chunk, offset in row_chunks(target_word, round_index, rows)[:1]:
            target_rows |= chunk << offset
    old_rows = {net: ones for net, (ones, zeros) in known.items()}
    stable = set(old_rows)
    everything = (1 << rows) - 1

    # candidates: readable nets of the support alone that vary, with their wire to the sink
    candidates = []
    for net in sorted(stable):
        entry = readable(net)
        if entry is None:
            continue
        value = old_rows[net]
        if value in (0, everything):
            continue
        place = places.get(entry.get("instance", ""))
        if place is None:
            continue
        distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
        weight = 4.0 if entry["rank"][0] else (3.0 if entry["rank"][1] > -1 else (1.5 if entry["rank"][1] > -2 else 1.0))
        candidates.append((net, value, distance * weight, entry))
    print("resubstitution of %s: %d registers and ports, %d candidate nets" % (target, len(support), len(candidates)))

    # pairs of rows that the chosen nets do not tell apart, though the target differs
    def conflict(values):
        classes = [everything]
        for value in values:
            classes = [part for whole in classes for part in (whole & value, whole & ~value & everything) if part]
        return sum(bin(part & target_rows).count("1") * bin(part & ~target_rows & everything).count("1")
                   for part in classes)

    # the fewest nets that decide the target, and of those the set with the least wire
    candidates.sort(key=lambda item: (item[2], item[0]))
    nearest = candidates[:40]
    chosen = None
    for count in range(1, width + 1):
        best = None
        for group in itertools.combinations(nearest, count):
            cost = sum(item[2] for item in group)
            if best is not None and cost >= best[0]:
                continue
            if conflict([item[1] for item in group]) == 0:
                best = (cost, list(group))
        if best is not None:
            chosen = [(net, value, cost, entry) for net, value, cost, entry in best[1]]
            break
    if chosen is None:
        return None
    table = {}
    for row in range(rows):
        key = sum(((item[1] >> row) & 1) << position for position, item in enumerate(chosen))
        table[key] = (target_rows >> row) & 1
    for net, value, cost, entry in chosen:
        print("resubstitution of %s: reads %s, %.1f um weighted from the sink" % (target, net, cost))
    return {"inputs": [dict(item[3]) for item in chosen], "table": table, "rows": rows, "support": len(support)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--base", required=True, help="the routed netlist of the old design, whose cells the patch may read")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[])
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", required=True, help="name of the patch's nets and module")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--def", dest="layout", help="placed base: the patch may then read any net of the base near its sink")
    parser.add_argument("--support", type=int, default=12, help="most registers and ports that a resubstituted net may read")
    parser.add_argument("--width", type=int, default=3, help="most nets of the base that a table may read")
    parser.add_argument("--prove", type=int, default=0,
                        help="take an equal net of the base only where all states of a support of at most this many registers and ports agree")
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    paths = []
    for pattern in arguments.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    cells = difference.read_liberty(paths)
    for path in arguments.block:
        difference.read_module_ports(path, cells)
    old = difference.Netlist(arguments.old, cells)
    new = difference.Netlist(arguments.new, cells)
    base = difference.Netlist(arguments.base, cells)
    if not base.instances:
        raise SystemExit("no cell in the base netlist %s" % arguments.base)

    old_points = difference.compare_points(old)
    new_points = difference.compare_points(new)
    if set(old_points) != set(new_points):
        raise SystemExit("the netlists' compare points differ: %s" %
                         sorted(set(old_points) ^ set(new_points))[:4])

    # The base is simulated beside both syntheses: the patch reads nets of the routed base,
    # whose repairs may have moved a function from one cell to another.
    old_rounds = []
    new_rounds = []
    base_rounds = []
    # uniform rounds alternate with sparse and dense ones
    for round_index in range(arguments.rounds):
        assignment = {}
        density = (0, -2, 2, -4)[round_index % 4]
        old_rounds.append(difference.Simulator(old, assignment, density))
        new_rounds.append(difference.Simulator(new, assignment, density))
        base_rounds.append(difference.Simulator(base, assignment, density))
    old_words = signatures(old, old_rounds)
    new_words = signatures(new, new_rounds)
    base_words = signatures(base, base_rounds)

    differing = [point for point in sorted(old_points)
                 if old_words[old_points[point]] != new_words[new_points[point]]]
    print("compared %d points in %d rounds of %d lanes" % (len(old_points), arguments.rounds, difference.LANES))
    if not differing:
        print("FAIL logic patch: no point differs")
        return 1
    for point in differing:
        print("differs: %s" % " ".join(map(str, point[1:])))

    # nets of the base that the patch can read: driven by an input port or a cell. The
    # strongest driver is taken, a logic cell ahead of a register, since the patch adds
    # wire to the net that it reads.
    def readable(net):
        source = base.driver.get(net)
        if source is None or net.startswith("const"):
            return None
        if source[0] == "input":
            return {"kind": "port", "net": net, "name": net, "rank": (0, 0)}
        if source[0] != "cell":
            return None
        cell = base.instances[source[1]][0]
        if cell not in cells or (cells[cell]["pins"][source[2]][1] is None and not cells[cell]["sequential"]):
            return None
        fraction = re.search(r"xp(\d+)_", cell)
        strength = re.search(r"x(\d+)_", cell)
        drive = float("0." + fraction.group(1)) if fraction else (float(strength.group(1)) if strength else 1.0)
        rank = (1 if cells[cell]["sequential"] else 0, -drive)
        return {"kind": "driver", "net": net, "instance": source[1], "pin": source[2], "cell": cell, "rank": rank}

    by_signature = {}
    for net, signature in base_words.items():
        entry = readable(net)
        if entry is None:
            continue
        if len(set(signature)) == 1 and signature[0] in (0, difference.MASK):
            continue
        current = by_signature.get(signature)
        if current is None or (entry["rank"], net) < (current["rank"], current["net"]):
            by_signature[signature] = entry

    def old_equal(net):
        signature = new_words[net]
        found = [(by_signature[key]["rank"], inverted, by_signature[key])
                 for key, inverted in ((signature, False), (complement(signature), True)) if key in by_signature]
        if not found:
            return None, False
        rank, inverted, entry = min(found, key=lambda item: (item[0], item[1]))
        return entry, inverted

    # the sinks: an input of the old cell that drives the point, where both netlists use
    # one kind of cell there, else the point itself
    sinks = []
    targets = []
    for point in differing:
        _, register, pin, offset = point
        new_source = new.driver.get(new_points[point])
        old_source = old.driver.get(old_points[point])
        rewired = False
        if new_source and old_source and new_source[0] == old_source[0] == "cell" and old_source[1] in base.instances:
            new_cell, new_connections = new.instances[new_source[1]]
            old_cell, old_connections = old.instances[old_source[1]]
            base_cell, base_connections = base.instances[old_source[1]]
            inputs = [name for name, (direction, _) in cells[new_cell]["pins"].items() if direction == "input"]
            if new_cell == old_cell and cells.get(base_cell, {}).get("pins", {}).keys() == cells[new_cell]["pins"].keys() \
                    and all(name in base_connections and name in new_connections for name in inputs):
                changed = [name for name in inputs
                           if new_words[new_connections[name][0]] != base_words[base_connections[name][0]]]
                if changed and len(changed) < len(inputs):
                    for name in changed:
                        targets.append(new_connections[name][0])
                        sinks.append({"kind": "pin", "instance": old_source[1], "pin": name,
                                      "net_old": base_connections[name][0], "net_new": new_connections[name][0],
                                      "point": list(point)})
                    rewired = True
        if not rewired:
            # the point's own pin on the register of the base, which layout named anew
            holders = [name for name, (cell, connections) in base.instances.items()
                       if difference.register_key(name) == register and pin in connections
                       and cells.get(cell, {}).get("sequential")]
            if len(holders) != 1:
                raise SystemExit("FAIL logic patch: %d registers of the base hold %s/%s" % (len(holders), register, pin))
            base_net = base.instances[holders[0]][1][pin][offset]
            targets.append(new_points[point])
            sinks.append({"kind": "pin", "instance": holders[0], "pin": pin, "net_old": base_net,
                          "net_new": new_points[point], "point": list(point)})

    # Resubstitution: where the placed base is given, a net of the patch that has no equal
    # in the old netlist is first sought as a table over at most --width nets of the base
    # that read the same registers and ports, those with the least wire from their drivers
    # to the sink first. Only where none decide it is the new netlist's gate taken.
    tables = {}
    places = read_places(arguments.layout) if arguments.layout else None
    anchors = {}
    for target, sink in zip(targets, sinks):
        anchor = places.get(sink.get("instance") or sink["register"]) if places else None
        if places and anchor is None:
            raise SystemExit("FAIL logic patch: no place of %s in %s" % (sink.get("instance") or sink["register"],
                                                                          arguments.layout))
        anchors[target] = anchor

    # the patch's cone in the new netlist, cut where a net has its equal in the old one
    sources = {}
    gates = []
    seen = set()

    def trace(net, anchor):
        if net in seen:
            return
        seen.add(net)
        entry, inverted = old_equal(net)
        if entry is not None and net not in targets and arguments.prove and entry["kind"] == "driver" \
                and not cells[entry["cell"]]["sequential"]:
            proved = proved_equal(new, net, base, entry["net"], inverted, cells, arguments.prove)
            if not proved:
                print("equal net: %s of the new netlist and %s of the base %s" % (
                    net, entry["net"], "differ" if proved is False else "have too large a support to prove"))
                entry = None
        if entry is not None and net not in targets:
            sources[net] = dict(entry, inverted=inverted)
            return
        if anchor is not None:
            found = resubstitute(base, new, cells, net, readable, places, anchor, arguments.support, arguments.width)
            if found is not None:
                tables[net] = found
                for entry in found["inputs"]:
                    sources[entry["net"]] = dict(entry, inverted=False)
                return
        source = new.driver.get(net)
        if source is None or source[0] != "cell":
            raise SystemExit("FAIL logic patch: net %s of the new netlist has no equal in the old and no cell" % net)
        name, pin = source[1], source[2]
        cell, connections = new.instances[name]
        library = cells[cell]
        if library["sequential"]:
            raise SystemExit("FAIL logic patch: %s needs the register %s, which the old netlist lacks" % (net, name))
        inputs = [input_pin for input_pin, (direction, _) in library["pins"].items()
                  if direction == "input" and input_pin in connections]
        for input_pin in inputs:
            trace(connections[input_pin][0], anchor)
        gates.append({"instance": name, "cell": cell, "output": net, "function": library["pins"][pin][1],
                      "inputs": {input_pin: connections[input_pin][0] for input_pin in inputs}})

    for target in targets:
        entry, inverted = old_equal(target)
        if entry is not None:
            sources[target] = dict(entry, inverted=inverted)
            continue
        trace(target, anchors[target])

    # a module over the old nets
    def identifier(net):
        return "n_" + re.sub(r"\W", "_", net)

    names = {}
    ports = []
    for index, net in enumerate(sorted(sources)):
        names[net] = "%s_in%d" % (arguments.prefix, index)
        ports.append(names[net])
    outputs = []
    for index, target in enumerate(targets):
        outputs.append("%s_out%d" % (arguments.prefix, index))
    lines = ["module %s (" % arguments.prefix]
    lines.append(",\n".join(["  input  logic %s" % name for name in ports] +
                            ["  output logic %s" % name for name in outputs]))
    lines.append(");")
    body = []
    declared = set()
    for net in sorted(sources):
        if sources[net]["inverted"]:
            body.append("  assign %s = ~%s;" % (identifier(net), names[net]))
        else:
            body.append("  assign %s = %s;" % (identifier(net), names[net]))
        declared.add(net)
    for net, found in sorted(tables.items()):
        inputs = [entry["net"] for entry in found["inputs"]]
        body.append("  always_comb begin")
        body.append("    case ({%s})" % ", ".join(identifier(item) for item in reversed(inputs)))
        for key, value in sorted(found["table"].items()):
            body.append("      %d'b%s: %s = 1'b%d;" % (len(inputs), format(key, "0%db" % len(inputs)), identifier(net), value))
        body.append("      default: %s = 1'bx;" % identifier(net))
        body.append("    endcase")
        body.append("  end")
        declared.add(net)
    for gate in gates:
        expression = gate["function"]
        for input_pin in sorted(gate["inputs"], key=len, reverse=True):
            expression = re.sub(r"\b%s\b" % re.escape(input_pin), identifier(gate["inputs"][input_pin]), expression)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        body.append("  assign %s = %s;" % (identifier(gate["output"]), expression))
        declared.add(gate["output"])
    for index, target in enumerate(targets):
        body.append("  assign %s = %s;" % (outputs[index], identifier(target)))
    lines.extend("  logic %s;" % identifier(net) for net in sorted(declared))
    lines.extend(body)
    lines.append("endmodule")
    with open(arguments.verilog, "w") as stream:
        stream.write("// written by scripts/logic_patch.py from %s and %s\n" % (arguments.old, arguments.new))
        stream.write("\n".join(lines) + "\n")

    # check of the module against the new netlist, lane by lane
    for round_index in range(arguments.rounds):
        values = {}
        for net in sources:
            word = base_rounds[round_index].value(sources[net]["net"])
            values[net] = ~word & difference.MASK if sources[net]["inverted"] else word
        for target in tables:
            inputs = [entry["net"] for entry in tables[target]["inputs"]]
            word = 0
            for lane in range(difference.LANES):
                key = sum(((values[net] >> lane) & 1) << position for position, net in enumerate(inputs))
                if key not in tables[target]["table"]:
                    print("FAIL logic patch: the table of %s lacks the row %d" % (target, key))
                    return 1
                word |= tables[target]["table"][key] << lane
            values[target] = word
        for gate in gates:
            function = difference.compile_function(gate["function"], list(gate["inputs"]))
            values[gate["output"]] = function({pin: values[net] for pin, net in gate["inputs"].items()})
        for target in targets:
            if values[target] != new_rounds[round_index].value(target):
                print("FAIL logic patch: the patch of %s differs from the new netlist" % target)
                return 1

    for net in sorted(sources):
        entry = sources[net]
        print("source %s: %s%s" % (names[net], "~" if entry["inverted"] else "",
                                    entry["name"] if entry["kind"] == "port" else "%s/%s (%s)" % (
                                        entry["instance"], entry["pin"], entry["cell"])))
    for gate in gates:
        print("gate of the new netlist: %s %s -> %s" % (gate["cell"], gate["instance"], gate["output"]))
    for target, found in sorted(tables.items()):
        print("table of %s: %d inputs, %d rows of %d registers and ports, %d rows used" % (
            target, len(found["inputs"]), found["rows"], found["support"], len(found["table"])))
    for index, sink in enumerate(sinks):
        if sink["kind"] == "pin":
            print("sink %s: input %s of %s, in place of %s" % (outputs[index], sink["pin"], sink["instance"], sink["net_old"]))
        else:
            print("sink %s: %s of register %s" % (outputs[index], sink["pin"], sink["register"]))
    print("logic patch: %d sources, %d gates of the new netlist, %d sinks" % (len(sources), len(gates), len(sinks)))

    with open(arguments.json, "w") as stream:
        json.dump({"module": arguments.prefix,
                   "differing": [list(point) for point in differing],
                   "sources": [dict(sources[net], port=names[net]) for net in sorted(sources)],
                   "sinks": [dict(sink, port=outputs[index]) for index, sink in enumerate(sinks)],
                   "gates": gates,
                   "tables": {target: {"inputs": [entry["net"] for entry in found["inputs"]],
                                       "table": {str(key): value for key, value in found["table"].items()}}
                              for target, found in tables.items()}}, stream, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
