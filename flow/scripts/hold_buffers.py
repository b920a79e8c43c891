#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT = 8.0

# Hold repair names its cells hold<N>, and the ECO names the cells that it puts in front
# of a leftover end hold_mend*. Other cells of the HB delay masters, which repairs reach
# by resizing, are listed apart and not counted. Macros, taps, fill and decap count in
# neither the hold area nor the standard-cell area.
HOLD_NAME = re.compile(r"^hold(\d+|_mend)")
DELAY = re.compile(r"^HB\d")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    kind = None
                    area = None
                elif name and words[0] == "CLASS":
                    kind = words[1]
                elif name and words[0] == "SIZE":
                    area = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and words[1:] == [name]:
                    if kind is None or area is None:
                        sys.exit(f"FAIL hold buffers: {path} gives {name} no CLASS or no SIZE")
                    masters[name] = (kind, area)
                    name = None
    return masters


def read_components(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL hold buffers: {path} has no COMPONENTS section")
    components = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1], words[2]))
    if len(components) != int(match.group(1)):
        sys.exit(f"FAIL hold buffers: {path} declares {match.group(1)} components and lists {len(components)}")
    return components


parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="level and revision, for the messages")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("lefs", nargs="+")
arguments = parser.parse_args()

masters = read_masters(arguments.lefs)
cell_area = 0.0
hold_area = 0.0
hold_count = 0
delay_count = 0
delay_area = 0.0
cells = 0
macros = 0
missing = set()
for instance, master in read_components(arguments.layout):
    if master not in masters:
        missing.add(master)
        continue
    kind, area = masters[master]
    if kind == "BLOCK":
        macros += 1
        continue
    if PHYSICAL.match(master):
        continue
    cells += 1
    cell_area += area
    if HOLD_NAME.match(instance.replace("\\", "")):
        hold_count += 1
        hold_area += area
    elif DELAY.match(master):
        delay_count += 1
        delay_area += area

if missing:
    print(f"FAIL hold buffers of {arguments.name}: no LEF gives {len(missing)} masters, such as {sorted(missing)[0]}")
    sys.exit(1)
if cells == 0:
    print(f"FAIL hold buffers of {arguments.name}: {arguments.layout} has no standard cells")
    sys.exit(1)

share = 100.0 * hold_area / cell_area
print(f"{arguments.layout}: {cells} standard cells, {cell_area:.1f} um2; "
      f"{macros} macros and the tap, fill and decap cells not counted")
print(f"{arguments.layout}: {delay_count} other cells of HB masters ({delay_area:.1f} um2), not counted")
verdict = "PASS" if share < LIMIT else "FAIL"
print(f"{verdict} hold buffers of {arguments.name}: {share:.2f}% of the cell area "
      f"({hold_count} cells, {hold_area:.1f} um2; limit under {LIMIT:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)
