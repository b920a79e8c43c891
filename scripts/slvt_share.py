#!/usr/bin/env python3
import argparse
import os
import re
import sys

CELL = re.compile(r"^\s*\\?([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", re.M)
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIMIT = 28.0

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--macros", default="", help="masters that are not standard cells, comma separated")
parser.add_argument("netlists", nargs="+", help="candidates, of which the most recently written is read")
arguments = parser.parse_args()

found = [path for path in arguments.netlists if os.path.exists(path)]
if not found:
    print(f"FAIL SLVT share of {arguments.top}: none of {' '.join(arguments.netlists)} exists")
    sys.exit(1)
path = max(found, key=os.path.getmtime)
with open(path) as stream:
    text = stream.read()

match = re.search(rf"\bmodule\s+\\?{re.escape(arguments.top)}\b(.*?)\bendmodule\b", text, re.S)
if not match:
    print(f"FAIL SLVT share of {arguments.top}: {path} has no module {arguments.top}")
    sys.exit(1)

macros = set(filter(None, arguments.macros.split(",")))
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
counts = {"R": 0, "L": 0, "SL": 0}
skipped = {"physical": 0, "macros": 0}
unknown = []
for master in CELL.findall(match.group(1)):
    if master in keywords:
        continue
    if master in macros:
        skipped["macros"] += 1
    elif PHYSICAL.match(master):
        skipped["physical"] += 1
    elif THRESHOLD.search(master):
        counts[THRESHOLD.search(master).group(1)] += 1
    else:
        unknown.append(master)

if unknown:
    print(f"FAIL SLVT share of {arguments.top}: {len(unknown)} instances of masters with no threshold suffix, such as {unknown[0]}")
    sys.exit(1)
total = sum(counts.values())
if total == 0:
    print(f"FAIL SLVT share of {arguments.top}: {path} has no standard cells")
    sys.exit(1)

share = 100.0 * counts["SL"] / total
print(f"{path}: {total} standard cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}; "
      f"{skipped['macros']} macros and {skipped['physical']} tap, fill and decap cells not counted")
verdict = "PASS" if share <= LIMIT else "FAIL"
print(f"{verdict} SLVT share of {arguments.top}: {share:.1f}% ({counts['SL']} of {total}, limit {LIMIT:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)
