#!/usr/bin/env python3
# usage: trim_abstract.py LEF
# The partition's abstract is written unbloated so that the top can reach its M5 pins,
# but its M1 to M4 shapes (over 650,000) slow every router and checker of the top. Over a
# partition the top routes only on M5 and above, so each layer below M5 becomes one
# rectangle over the whole outline, and implant and threshold layers are dropped.
# An M5 obstruction that touches a pin is the pin's own wire, since touching shapes on one
# layer are one net. Left as an obstruction it puts an end-of-line fault on every wire
# that the top brings to the pin, so such shapes move into the pin's port. The file is
# rewritten in place, and a second run changes nothing.

import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
rect_pattern = re.compile(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def rect_of(line):
    match = rect_pattern.match(line)
    if not match:
        sys.exit(f"{path}: unreadable RECT: {line.strip()}")
    return tuple(float(value) for value in match.groups())


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


size = None
for line in lines:
    match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
    if match:
        size = (match.group(1), match.group(2))
        break
if size is None:
    sys.exit(f"{path}: no SIZE")

# pins and the line that closes each pin's port
pins = {}
port_end = {}
name = None
layer = None
in_port = False
for number, line in enumerate(lines):
    text = line.strip()
    if text.startswith("PIN "):
        name = text.split()[1]
        pins[name] = []
    elif name and text == "PORT":
        in_port = True
    elif name and in_port and text.startswith("LAYER"):
        layer = text.split()[1]
    elif name and in_port and text.startswith("RECT") and layer == "M5":
        pins[name].append(rect_of(line))
    elif name and in_port and text == "END":
        in_port = False
        port_end[name] = number
    elif name and text == f"END {name}":
        name = None
if not pins:
    sys.exit(f"{path}: no pins")

start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
if start is None:
    sys.exit(f"{path}: no OBS section")
end = next((i for i in range(start + 1, len(lines)) if lines[i].strip() == "END"), None)
if end is None:
    sys.exit(f"{path}: OBS section not closed")

obstructions = []
layer = None
for line in lines[start + 1:end]:
    text = line.strip()
    if text.startswith("LAYER"):
        layer = text.split()[1]
        continue
    if not text.startswith("RECT"):
        sys.exit(f"{path}: unexpected line in OBS: {text}")
    if layer is None:
        sys.exit(f"{path}: RECT before any LAYER in OBS")
    if layer == "M5":
        obstructions.append(rect_of(line))
if not obstructions and all(line.strip() != "LAYER M1 ;" for line in lines[start + 1:end]):
    sys.exit(f"{path}: no M5 obstruction found")

# shapes joined to a pin, followed through touching shapes
owner = [None] * len(obstructions)
changed = True
while changed:
    changed = False
    for index, box in enumerate(obstructions):
        if owner[index] is not None:
            continue
        for pin, boxes in pins.items():
            if any(touch(box, other) for other in boxes):
                owner[index] = pin
                boxes.append(box)
                changed = True
                break

moved = {}
kept = []
for box, pin in zip(obstructions, owner):
    text = f"     RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;"
    if pin is None:
        kept.append(text)
    else:
        moved.setdefault(pin, []).append(text.replace("     RECT", "        RECT"))

obstruction = [f"    LAYER {layer} ;\n     RECT  0 0 {size[0]} {size[1]} ;" for layer in ("M1", "M2", "M3", "M4")]
if kept:
    obstruction += ["    LAYER M5 ;"] + kept
lines[start + 1:end] = obstruction

# ports grow from the bottom up, so earlier line numbers stay valid
for pin in sorted(moved, key=lambda pin: port_end[pin], reverse=True):
    lines[port_end[pin]:port_end[pin]] = ["      LAYER M5 ;"] + moved[pin]

open(path, "w").write("\n".join(lines))
print(f"{path}: M1-M4 obstructions made whole, {len(kept)} M5 shapes kept, "
      f"{sum(len(boxes) for boxes in moved.values())} moved into {len(moved)} pins")
