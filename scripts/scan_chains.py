#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTERS = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOPS = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
FLOPS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_(R|L|SL)$")

# Synchronizer flops stay plain by design, because shift data must not reach a crossing's
# first stage and the reset synchronizers clear asynchronously.
SYNCHRONIZERS = re.compile(r"(^|\.)u_\w+_(sync|reset)\.(meta|q|stages)\b")


class ChainError(Exception):
    pass


def next_element(module, start, chain_text):
    """The one chain element that a net reaches through buffers and inverters."""
    found = []
    seen = set()
    queue = [(start, 0)]
    while queue:
        bit, inverted = queue.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for left, right in module.assigns:
            if right == bit:
                queue.append((left, inverted))
        if module.directions.get(re.sub(r"\[\d+\]$", "", bit)) == "output" and re.fullmatch(r"scan_out\[\d+\]", bit):
            found.append(("port", bit, None, inverted))
        for instance, pin, offset in module.loads.get(bit, []):
            if BUFFERS.match(instance.master) and pin == "A":
                queue.append((instance.pins["Y"][0], inverted))
            elif INVERTERS.match(instance.master) and pin == "A":
                queue.append((instance.pins["Y"][0], inverted ^ 1))
            elif SCAN_FLOPS.match(instance.master) and pin == "SI":
                found.append(("flop", instance, None, inverted))
            elif pin == "scan_in" and instance.master in modules:
                index = int(re.search(r"\[(\d+)\]$", modules[instance.master].bits("scan_in")[offset]).group(1))
                found.append(("block", instance, index, inverted))
    if len(found) != 1:
        names = ", ".join(describe(element) for element in found[:4]) or "nothing"
        raise ChainError(f"{chain_text}: net {start} reaches {len(found)} chain elements ({names})")
    return found[0]


def describe(element):
    kind, target, index, _ = element
    if kind == "port":
        return target
    if kind == "block":
        return f"{target.name}/scan_in[{index}]"
    return target.name


def trace(module_name, chain):
    """Flops, inversions and flop names of one chain of a module, from its own ports."""
    key = (module_name, chain)
    if key in traced:
        return traced[key]
    module = modules[module_name]
    chain_text = f"{module_name} chain {chain}"
    if f"scan_in[{chain}]" not in module.bits("scan_in"):
        raise ChainError(f"{chain_text}: the module has no port scan_in[{chain}]")
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    members = []
    while True:
        kind, target, index, inverted = next_element(module, net, chain_text)
        inversions ^= inverted
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise ChainError(f"{chain_text}: ends at {target}")
            break
        if kind == "flop":
            if target.name in on_chain.setdefault(module_name, {}):
                raise ChainError(f"{chain_text}: meets {target.name} a second time")
            on_chain[module_name][target.name] = chain
            members.append(target.name)
            length += 1
            inversions ^= 1
            net = target.pins["QN"][0]
        else:
            inner_length, inner_inversions, _ = trace(target.master, index)
            length += inner_length
            inversions ^= inner_inversions
            members.append(f"{target.name}/chain {index}")
            outputs = modules[target.master].bits("scan_out")
            net = target.pins["scan_out"][outputs.index(f"scan_out[{index}]")]
    traced[key] = (length, inversions, members)
    return traced[key]


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--plusargs", help="file for the shift bench's plusargs")
parser.add_argument("netlists", nargs="+")
arguments = parser.parse_args()

traced = {}
on_chain = {}
try:
    modules = netlist.read(arguments.netlists)
except (OSError, ValueError) as error:
    print(f"FAIL scan chains of {arguments.top}: {error}")
    sys.exit(1)
if arguments.top not in modules:
    print(f"FAIL scan chains: no module {arguments.top} in {' '.join(arguments.netlists)}")
    sys.exit(1)

top = modules[arguments.top]
chains = len(top.bits("scan_in"))
faults = []
results = []
for chain in range(chains):
    try:
        length, inversions, _ = trace(arguments.top, chain)
        results.append((chain, length, inversions))
        print(f"chain {chain}: {length} flops, {'inverting' if inversions else 'not inverting'}")
    except ChainError as error:
        faults.append(str(error))

# every scan flop of every level on a chain, and no plain flop but the synchronizers
plain = 0
for name in sorted({arguments.top} | {key[0] for key in traced}):
    for instance in modules[name].instances:
        if SCAN_FLOPS.match(instance.master):
            if instance.name not in on_chain.get(name, {}):
                faults.append(f"{name}: scan flop {instance.name} is on no chain")
        elif FLOPS.match(instance.master) and not instance.master.startswith("ICG"):
            if SYNCHRONIZERS.search(instance.name):
                plain += 1
            else:
                faults.append(f"{name}: {instance.master} {instance.name} is not a scan flop")
print(f"synchronizer flops off the chains: {plain}")

for fault in faults[:20]:
    print(fault)
if len(faults) > 20:
    print(f"and {len(faults) - 20} more")

total = sum(length for _, length, _ in results)
if faults or chains == 0:
    print(f"FAIL scan chains of {arguments.top}: {len(results)} of {chains} chains traced, {len(faults)} faults")
    sys.exit(1)

if arguments.plusargs:
    with open(arguments.plusargs, "w") as stream:
        stream.write(f"+chains={chains}\n")
        for chain, length, inversions in results:
            stream.write(f"+length{chain}={length}\n+invert{chain}={inversions}\n")
print(f"PASS scan chains of {arguments.top}: {chains} chains, {total} flops")
