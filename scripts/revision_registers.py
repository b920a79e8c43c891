#!/usr/bin/env python3
"""Lists the registers whose next state a revision value changes, for the rewiring ECO.

Reads the difference that netlist_difference.py wrote between the base's synthesized top
and the revision's, and writes them as a Tcl list. Every differing point must be the D
pin of a register that the change only sets, as a constant read value does.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("difference")
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    with open(arguments.difference) as stream:
        points = json.load(stream)["differing"]
    if not points:
        print("FAIL revision registers: no point differs")
        return 1
    registers = []
    for point in points:
        kind, register, pin, _ = point["point"]
        if kind != "pin" or pin != "D" or point["lanes"] != point["rises"]:
            print("FAIL revision registers: %s is not a register input that only rises" % point["point"])
            return 1
        registers.append(register)
    with open(arguments.tcl, "w") as stream:
        stream.write("# written by scripts/revision_registers.py from %s\n" % arguments.difference)
        stream.write("set revision_registers {%s}\n" % " ".join(sorted(registers)))
    print("revision registers: %s" % " ".join(sorted(registers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
