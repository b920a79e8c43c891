#!/usr/bin/env python3
import argparse
import re
import sys

# flops, latches and clock gates of ASAP7, by master name
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)")
FILL = re.compile(r"^(FILLER|DECAP)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_blocks(paths):
    blocks = set()
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
    return blocks


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        print(f"FAIL frozen B0: {path} has no {name} section")
        sys.exit(1)
    entries = [entry.strip() for entry in match.group(2).split(";")]
    entries = [entry for entry in entries if entry.startswith("-")]
    if len(entries) != int(match.group(1)):
        print(f"FAIL frozen B0: {path} declares {match.group(1)} {name.lower()} and lists {len(entries)}")
        sys.exit(1)
    return entries


def read_layout(path):
    with open(path) as stream:
        text = stream.read()
    cells = {}
    for entry in section(text, "COMPONENTS", path):
        words = entry.split()
        placement = PLACEMENT.search(entry)
        place = placement.groups() if placement else ("UNPLACED", None, None, None)
        cells[words[1]] = (words[2], place)
    nets = {}
    for entry in section(text, "NETS", path):
        words = entry.split(None, 2)
        wiring = entry.find("+ ROUTED")
        nets[words[1]] = " ".join(entry[wiring:].split()) if wiring >= 0 else ""
    return cells, nets


parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="level, for the messages")
parser.add_argument("--start", required=True, help="A0 DEF")
parser.add_argument("--final", required=True, help="B0 DEF")
parser.add_argument("lefs", nargs="+", help="LEF files that give the macros' class")
arguments = parser.parse_args()

blocks = read_blocks(arguments.lefs)
if not blocks:
    print(f"FAIL frozen B0 {arguments.name}: no LEF names a macro of class BLOCK")
    sys.exit(1)
start_cells, start_nets = read_layout(arguments.start)
final_cells, final_nets = read_layout(arguments.final)

faults = []

# macros
start_macros = {name: cell for name, cell in start_cells.items() if cell[0] in blocks}
final_macros = {name: cell for name, cell in final_cells.items() if cell[0] in blocks}
if not start_macros:
    faults.append(f"{arguments.start} holds no macro")
for name, (master, place) in sorted(start_macros.items()):
    if name not in final_macros:
        faults.append(f"macro {name} ({master}) is gone")
    elif final_macros[name] != (master, place):
        after_master, after_place = final_macros[name]
        faults.append(f"macro {name} was {master} {' '.join(map(str, place))}, "
                      f"is {after_master} {' '.join(map(str, after_place))}")
for name in sorted(set(final_macros) - set(start_macros)):
    faults.append(f"macro {name} ({final_macros[name][0]}) is new")

# sequential cells
start_sequential = {name for name, cell in start_cells.items() if SEQUENTIAL.match(cell[0])}
final_sequential = {name for name, cell in final_cells.items() if SEQUENTIAL.match(cell[0])}
added_sequential = sorted(final_sequential - start_sequential)
if added_sequential:
    faults.append(f"{len(added_sequential)} sequential cells are new, such as {added_sequential[0]} "
                  f"({final_cells[added_sequential[0]][0]})")
print(f"frozen B0 {arguments.name}: {len(start_macros)} macros in A0 and {len(final_macros)} in B0; "
      f"{len(start_sequential)} sequential cells in A0 and {len(final_sequential)} in B0")

# figures of the change
logic_start = {name: cell for name, cell in start_cells.items() if not FILL.match(cell[0])}
logic_final = {name: cell for name, cell in final_cells.items() if not FILL.match(cell[0])}
added = len(set(logic_final) - set(logic_start))
removed = len(set(logic_start) - set(logic_final))
kept = set(logic_start) & set(logic_final)
resized = sum(1 for name in kept if logic_start[name][0] != logic_final[name][0])
moved = sum(1 for name in kept if logic_start[name][1] != logic_final[name][1])
new_nets = len(set(final_nets) - set(start_nets))
rerouted = sum(1 for name in set(final_nets) & set(start_nets) if final_nets[name] != start_nets[name])
print(f"frozen B0 {arguments.name}: cells added {added}, removed {removed}, resized {resized}, moved {moved}; "
      f"nets rerouted {rerouted + new_nets} ({new_nets} of them new)")

for fault in faults:
    print(f"frozen B0 {arguments.name}: {fault}")
if faults:
    print(f"FAIL frozen B0 {arguments.name}: {len(faults)} faults")
    sys.exit(1)
print(f"PASS frozen B0 {arguments.name}: macros unchanged and no sequential cell added")
