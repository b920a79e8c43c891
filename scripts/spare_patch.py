#!/usr/bin/env python3
"""Maps a patch of the form D' = D | (decode & enable) onto spare-cell kinds.

Reads the difference that netlist_difference.py wrote, and writes a Tcl plan for the
layout ECO: each gate with its spare kind, the sources of its inputs and, for the gates
that patch a register, the register whose D pin it takes over. Literals of the decode
pair up in NAND2 (true literals) and NOR2 (complemented ones), a reused term of the old
netlist stands for its literals, inverted terms meet in NOR2, and the patch of each
register is an AO22 with one product on the old D and a tie-high, the other on the term
and a tie-high. The term's factors meet in AO22 gates with their second product tied low.
"""

import argparse
import json
import re
import sys


def fail(text):
    print("FAIL spare patch: " + text)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("difference")
    parser.add_argument("--decode", required=True, help="PORT=VALUE")
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    with open(arguments.difference) as stream:
        difference = json.load(stream)
    points = difference["differing"]
    if not points:
        fail("no point differs")
    for point in points:
        if point["point"][0] != "pin" or point["point"][2] != "D" or point["lanes"] != point["rises"]:
            fail("%s is not a register input that only rises" % point["point"])
    enables = [entry for entry in difference["reuse"].get("enable", []) if "instance" in entry][:1]
    if not enables:
        enables = difference["reuse"].get("enable_pair", [])
        if len(enables) != 2 or not all("instance" in entry for entry in enables):
            fail("no net or pair of nets of the old netlist is the enable of every differing point")

    port, value = arguments.decode.split("=")
    value = int(value, 0)
    width = 8
    literals = {"%s[%d]" % (port, bit): (value >> bit) & 1 for bit in range(width)}

    # the largest reused term of complemented literals
    open_literals = dict(literals)
    inverted_terms = []
    terms = [entry for entry in difference["reuse"].get("terms", []) if "instance" in entry]
    terms.sort(key=lambda entry: -len(entry["literals"]))
    for entry in terms:
        names = [name.lstrip("~") for name in entry["literals"]]
        if len(names) < 2 or not all(name in open_literals for name in names):
            continue
        if entry["inverted"]:
            inverted_terms.append(("reuse", entry["instance"], entry["pin"]))
            for name in names:
                del open_literals[name]
    gates = []
    true_literals = sorted(name for name, polarity in open_literals.items() if polarity)
    false_literals = sorted(name for name, polarity in open_literals.items() if not polarity)
    if len(true_literals) % 2 or len(false_literals) % 2:
        fail("the literals left over do not pair: %s, ~%s" % (true_literals, false_literals))

    def gate(kind, inputs):
        name = "g%d" % len(gates)
        gates.append((name, kind, inputs, None))
        return ("gate", name)

    # A net of the old netlist is read through a spare buffer beside its driver, which was
    # sized for its own loads and not for a wire to the patch.
    def reused(instance, pin):
        return gate("buf", [("A", ("driver", instance, pin))])

    products = []
    for index in range(0, len(true_literals), 2):
        inverted_terms.append(gate("nand2", [("A", ("port", true_literals[index])), ("B", ("port", true_literals[index + 1]))]))
    for index in range(0, len(false_literals), 2):
        products.append(gate("nor2", [("A", ("port", false_literals[index])), ("B", ("port", false_literals[index + 1]))]))
    if len(inverted_terms) % 2:
        fail("an odd number of inverted terms: %s" % inverted_terms)
    for index in range(0, len(inverted_terms), 2):
        products.append(gate("nor2", [("A", inverted_terms[index]), ("B", inverted_terms[index + 1])]))
    for enable in enables:
        if enable.get("inverted"):
            products.append(gate("inv0", [("A", ("driver", enable["instance"], enable["pin"]))]))
        else:
            products.append(("reuse", enable["instance"], enable["pin"]))
    # one net for the whole term, so that a reused net of the old netlist gains one load
    while len(products) > 1:
        first, second = products.pop(0), products.pop(0)
        products.append(gate("ao22", [("A1", first), ("A2", second), ("B1", ("tie", "lo")), ("B2", ("tie", "lo"))]))
    # An AO22 spare is too weak for the wire to more than two registers' gates, so the term
    # reaches them through a spare buffer.
    term = products[0]
    if len(points) > 2:
        term = gate("buf", [("A", term)])
    for point in points:
        register = point["point"][1]
        name = "g%d" % len(gates)
        gates.append((name, "ao22", [("A1", ("d", register)), ("A2", ("tie", "hi")), ("B1", term),
                                     ("B2", ("tie", "hi"))], register))

    # reused nets behind their buffers
    buffers = {}
    for index, (name, kind, inputs, register) in enumerate(list(gates)):
        resolved = []
        for pin, source in inputs:
            if source[0] == "reuse":
                key = source[1:]
                if key not in buffers:
                    buffers[key] = reused(*key)
                source = buffers[key]
            resolved.append((pin, source))
        gates[index] = (name, kind, resolved, register)

    # every gate after the gates that it reads
    ordered = []
    done = set()
    while len(ordered) < len(gates):
        before = len(ordered)
        for entry in gates:
            if entry[0] in done:
                continue
            if all(source[0] != "gate" or source[1] in done for _, source in entry[2]):
                ordered.append(entry)
                done.add(entry[0])
        if len(ordered) == before:
            fail("the patch's gates read each other in a loop")
    gates[:] = ordered

    with open(arguments.tcl, "w") as stream:
        stream.write("# written by scripts/spare_patch.py from %s\n" % arguments.difference)
        stream.write("set patch_gates {\n")
        for name, kind, inputs, register in gates:
            sources = " ".join("{%s {%s}}" % (pin, " ".join(source)) for pin, source in inputs)
            stream.write("  {%s %s {%s} {%s}}\n" % (name, kind, sources, register or ""))
        stream.write("}\n")
    for name, kind, inputs, register in gates:
        print("gate %s: %s %s%s" % (name, kind, ", ".join("%s=%s" % (pin, ":".join(source)) for pin, source in inputs),
                                     " -> D of " + register if register else ""))
    print("spare patch: %d gates" % len(gates))
    return 0


if __name__ == "__main__":
    sys.exit(main())
