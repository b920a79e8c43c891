#!/usr/bin/env python3
# usage: trim_abstract.py LEF
# The partition's abstract is written unbloated so that the top can reach its M5 pins,
# but its M1 to M4 shapes (over 650,000) slow every router and checker of the top. Over a
# partition the top routes only on M5 and above, so each layer below M5 becomes one
# rectangle over the whole outline, implant and threshold layers are dropped, and the M5
# shapes stay as they are. The file is rewritten in place.

import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")

size = None
for line in lines:
    match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
    if match:
        size = (match.group(1), match.group(2))
        break
if size is None:
    sys.exit(f"{path}: no SIZE")

start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
if start is None:
    sys.exit(f"{path}: no OBS section")
end = next((i for i in range(start + 1, len(lines)) if lines[i].strip() == "END"), None)
if end is None:
    sys.exit(f"{path}: OBS section not closed")

kept = []
layer = None
for line in lines[start + 1:end]:
    match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    if match:
        layer = match.group(1)
        if layer == "M5":
            kept.append(line)
        continue
    if not line.strip().startswith("RECT"):
        sys.exit(f"{path}: unexpected line in OBS: {line.strip()}")
    if layer is None:
        sys.exit(f"{path}: RECT before any LAYER in OBS")
    if layer == "M5":
        kept.append(line)

full = [f"    LAYER {name} ;\n     RECT  0 0 {size[0]} {size[1]} ;" for name in ("M1", "M2", "M3", "M4")]
if not any(line.strip().startswith("RECT") for line in kept):
    sys.exit(f"{path}: no M5 obstruction found")

lines[start + 1:end] = full + kept
open(path, "w").write("\n".join(lines))
print(f"{path}: OBS trimmed to M1-M4 outlines and {sum(1 for l in kept if 'RECT' in l)} M5 shapes")
