#!/usr/bin/env python3
"""Turns a logic patch, mapped onto spare kinds, into the layout ECO's plan.

Reads the JSON of logic_patch.py and the mapped netlist of its module, and writes a Tcl
plan: each gate with its spare kind and the sources of its inputs (a cell pin of the base,
an input port or another gate of the patch), and each sink, an input pin of a base cell or
a register's D pin, with the gate or source that drives it from now on.
"""

import argparse
import json
import re
import sys

KINDS = {
    "INVx1_ASAP7_75t_R": "inv",
    "NAND2x1_ASAP7_75t_R": "nand2",
    "NOR2x1_ASAP7_75t_R": "nor2",
    "AOI21x1_ASAP7_75t_R": "aoi21",
    "OAI21x1_ASAP7_75t_R": "oai21",
    "AO22x1_ASAP7_75t_R": "ao22",
    "BUFx2_ASAP7_75t_R": "buf",
}
OUTPUTS = {"Y"}


def fail(text):
    print("FAIL spare plan: " + text)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("mapped")
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    with open(arguments.patch) as stream:
        patch = json.load(stream)
    with open(arguments.mapped) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)

    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module or module.group(1) != patch["module"]:
        fail("the mapped netlist is not of module %s" % patch["module"])
    sources = {entry["port"]: entry for entry in patch["sources"]}
    sinks = {entry["port"]: entry for entry in patch["sinks"]}

    # gates of the mapped module
    gates = []
    driver = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in KINDS:
            fail("cell %s (%s) is no spare kind" % (cell, name))
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^)\s]+)\s*\)", body))
        index = len(gates)
        output = [net for pin, net in pins.items() if pin in OUTPUTS]
        if len(output) != 1:
            fail("gate %s has no single output" % name)
        driver[output[0]] = "g%d" % index
        gates.append(["g%d" % index, KINDS[cell], {pin: net for pin, net in pins.items() if pin not in OUTPUTS}])
    assigns = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*(\w+)\s*;", text, re.M))

    def source_of(net):
        net = assigns.get(net, net)
        if net in driver:
            return ["gate", driver[net]]
        if net in sources:
            entry = sources[net]
            if entry["kind"] == "port":
                return ["port", entry["name"]]
            return ["driver", entry["instance"], entry["pin"]]
        if net in ("1'b0", "1'h0"):
            return ["tie", "lo"]
        if net in ("1'b1", "1'h1"):
            return ["tie", "hi"]
        fail("net %s of the mapped netlist has no source" % net)

    lines = ["# written by scripts/spare_plan.py from %s and %s" % (arguments.patch, arguments.mapped),
             "set patch_gates {"]
    for name, kind, pins in gates:
        inputs = " ".join("{%s {%s}}" % (pin, " ".join(source_of(net))) for pin, net in sorted(pins.items()))
        lines.append("  {%s %s {%s}}" % (name, kind, inputs))
    lines.append("}")
    lines.append("set patch_sinks {")
    for port, sink in sorted(sinks.items()):
        source = source_of(port)
        if sink["kind"] == "pin":
            lines.append("  {{pin %s %s} {%s}}" % (sink["instance"], sink["pin"], " ".join(source)))
        else:
            lines.append("  {{d %s %s} {%s}}" % (sink["register"], sink["pin"], " ".join(source)))
    lines.append("}")
    with open(arguments.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines[1:]:
        print(line)
    print("spare plan: %d gates, %d sinks" % (len(gates), len(sinks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
