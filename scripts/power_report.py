#!/usr/bin/env python3
"""Workload power of one sign-off run, by cell class and by block.

Reads the sign-off run's report.json (power figures by group) and power/instances.tsv
(each instance), and the routed netlist, whose output net names place the cells that
synthesis renamed. Prints three tables in reStructuredText and exits 1 when any input
is missing, a line cannot be read, or the instances do not add up to the run's total.
"""
import argparse
import json
import os
import re
import sys

GROUPS = ["clock", "sequential", "combinational", "macro", "leakage"]
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|SDFH|SDFL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL power report: {message}")
    sys.exit(1)


def cell_class(instance, master, stage):
    if master.startswith("fakeram"):
        return "SRAM"
    if master == stage:
        return "partition"
    if master.startswith("ICG"):
        return "clock gate"
    if PHYSICAL.match(master):
        return "tap, fill and decap"
    if FLOP.match(master):
        return "flop"
    if instance.startswith(("clkbuf", "clkload", "sram_clock_buffer", "clock_", "cts_")):
        return "clock buffer"
    return "logic"


def block_of(name):
    name = name.lstrip("\\")
    if not name.startswith("u_") or not re.search(r"[.\[/]", name):
        return None
    return re.split(r"[.\[/]", name, maxsplit=1)[0]


def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"\bmodule\s+\\?{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path} has no module {top}")
    outputs = {}
    loads = {}
    names = set()
    for master, instance, pins in INSTANCE.findall(match.group(1)):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instance = instance.strip().lstrip("\\")
        if not PHYSICAL.match(master):
            names.add(instance)
        for pin, net in CONNECTION.findall(pins):
            net = net.strip().lstrip("\\")
            if pin in OUTPUT_PINS:
                outputs.setdefault(instance, []).append(net)
            else:
                loads.setdefault(net, []).append(instance)
    return outputs, loads, names


def block_by_fanout(instance, outputs, loads, known, limit=2000):
    """The block of the first named register or macro that the cell's outputs reach."""
    seen = {instance}
    queue = [instance]
    while queue and len(seen) < limit:
        following = []
        for current in queue:
            for net in outputs.get(current, []):
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if known.get(load):
                        return known[load]
                    following.append(load)
        queue = following
    return None


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    print("\n".join(lines))


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="the sign-off run's folder")
parser.add_argument("--top", required=True)
parser.add_argument("--stage", default="lfe_stage", help="master name of a hardened partition")
parser.add_argument("--name", help="label of the run in the tables")
parser.add_argument("--against", help="an earlier run's folder, whose logic power this run must cut")
parser.add_argument("--cut", type=float, default=10.0, help="the least cut of logic power, in percent")
arguments = parser.parse_args()

report_path = os.path.join(arguments.run, "report.json")
instances_path = os.path.join(arguments.run, "power", "instances.tsv")
netlist_path = os.path.join(arguments.run, "layout", "final.v")
earlier_path = os.path.join(arguments.against, "report.json") if arguments.against else None
for path in (report_path, instances_path, netlist_path, earlier_path):
    if path and not os.path.isfile(path):
        fail(f"{path} does not exist")

with open(report_path) as stream:
    figures = json.load(stream).get("figures", {})
missing = [name for name in ["power_mw"] + [f"{group}_power_mw" for group in GROUPS] if name not in figures]
if missing:
    fail(f"{report_path} has no figure for {', '.join(missing)}")

outputs, loads, netlist_names = read_netlist(netlist_path, arguments.top)
rows_read = []
with open(instances_path) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{instances_path} has an unknown header: {header}")
    for number, line in enumerate(stream, start=2):
        fields = line.rstrip("\n").split("\t")
        try:
            instance, master = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:6])
        except (IndexError, ValueError):
            fail(f"{instances_path} line {number} cannot be read: {line.strip()}")
        rows_read.append((instance, master, internal, switching, leakage, total))

# every cell of the netlist must have its line, and the standard cells must give the run's
# own figure for them
missing = netlist_names - {instance for instance, *_ in rows_read}
if missing:
    fail(f"{len(missing)} instances of the netlist have no line in {instances_path}, such as {sorted(missing)[0]}")

# cells that synthesis or layout renamed count with the block whose registers they feed
known = {instance: instance if master == arguments.stage else block_of(instance) for instance, master, *_ in rows_read}
by_class = {}
by_block = {}
total_w = 0.0
macro_w = 0.0
unplaced = 0
for instance, master, internal, switching, leakage, total in rows_read:
    kind = cell_class(instance, master, arguments.stage)
    entry = by_class.setdefault(kind, [0, 0.0, 0.0, 0.0])
    entry[0] += 1
    entry[1] += internal + switching
    entry[2] += leakage
    entry[3] += total
    total_w += total
    if kind in ("SRAM", "partition"):
        macro_w += total
    block = known[instance]
    if block is None:
        if kind in ("clock buffer", "clock gate"):
            block = "(clock tree)"
        elif kind == "tap, fill and decap":
            block = "(physical)"
        else:
            block = block_by_fanout(instance, outputs, loads, known)
            if block is None:
                block = "(ports and unplaced)"
                unplaced += 1
    entry = by_block.setdefault(block, {})
    entry[kind] = entry.get(kind, 0.0) + total

# the specification's macro powers and the partitions' own runs are added by the sign-off run,
# not per instance
added_mw = figures["macro_power_mw"] - 1e3 * macro_w
cells_mw = figures["power_mw"] - figures["macro_power_mw"]
if abs(1e3 * (total_w - macro_w) - cells_mw) > 0.01 * cells_mw:
    fail(f"the standard cells add up to {1e3 * (total_w - macro_w):.3f} mW, which do not give the run's {cells_mw:.3f} mW")

label = arguments.name or arguments.top
rows = [[group, f"{figures[group + '_power_mw']:.3f}"] for group in GROUPS]
rows.append(["standard cells (logic power)", f"{cells_mw:.3f}"])
rows.append(["total", f"{figures['power_mw']:.3f}"])
table(f"{label}: power by group (mW)", ["group", "power"], rows)

order = ["SRAM", "partition", "clock gate", "clock buffer", "flop", "logic", "tap, fill and decap"]
rows = []
for kind in order:
    if kind in by_class:
        count, dynamic, leakage, total = by_class[kind]
        rows.append([kind, count, f"{1e3 * dynamic:.3f}", f"{1e3 * leakage:.3f}", f"{1e3 * total:.3f}"])
rows.append(["added by the run", "", "", "", f"{added_mw:.3f}"])
table(f"{label}: power by cell class (mW)", ["class", "instances", "dynamic", "leakage", "total"], rows)

rows = []
for block in sorted(by_block, key=lambda name: -sum(by_block[name].values())):
    parts = by_block[block]
    rows.append([block] + [f"{1e3 * parts.get(kind, 0.0):.3f}" for kind in order[:6]] + [f"{1e3 * sum(parts.values()):.3f}"])
table(f"{label}: power by block (mW)", ["block"] + order[:6] + ["total"], rows)
print(f"{unplaced} cells reach no named register or macro (ports and output paths); other renamed cells count with the first block their outputs reach")

# logic power against the earlier run
if earlier_path:
    with open(earlier_path) as stream:
        earlier = json.load(stream).get("figures", {})
    if "power_mw" not in earlier or "macro_power_mw" not in earlier:
        fail(f"{earlier_path} has no power figures")
    earlier_mw = earlier["power_mw"] - earlier["macro_power_mw"]
    cut = 100.0 * (earlier_mw - cells_mw) / earlier_mw
    verdict = "PASS" if cut >= arguments.cut else "FAIL"
    print(f"{verdict} logic power of {label}: {cells_mw:.3f} mW against {earlier_mw:.3f} mW, "
          f"{cut:.1f}% less (at least {arguments.cut:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)
