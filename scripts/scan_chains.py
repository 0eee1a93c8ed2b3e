#!/usr/bin/env python3
"""Scan chains of a netlist"""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16

parser = argparse.ArgumentParser(description="Trace each scan chain of a flat netlist from scan_in to scan_out.")
parser.add_argument("netlist")
parser.add_argument("--plusargs", help="write the lengths and inversions for the testbench here")
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"scan chains: cannot read {args.netlist}: {error}")

# Collect the scan flops, buffers and inverters with their pins
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
sinks = defaultdict(list)
flops = 0
for cell, name, body in instance.findall(text):
    pins = dict(connection.findall(body))
    if re.match(r"SDF[HL]x\d+_", cell):
        flops += 1
        sinks[pins.get("SI")].append(("flop", name, pins.get("QN")))
    elif re.match(r"(BUF|HB\d)x", cell):
        sinks[pins.get("A")].append(("buffer", name, pins.get("Y")))
    elif re.match(r"INVx", cell):
        sinks[pins.get("A")].append(("inverter", name, pins.get("Y")))
if not flops:
    sys.exit(f"scan chains: no scan flop in {args.netlist}")


def successors(net):
    """Next scan flops or scan outputs behind a net, through buffers and inverters"""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, None, inversions))
        for kind, name, output in sinks.get(net, []):
            if kind == "flop":
                found.append((kind, name, output, inversions))
            else:
                queue.append((output, inversions + (kind == "inverter")))
    return found


# Follow each chain
failed = 0
covered = 0
plusargs = []
visited = set()
for chain in range(CHAINS):
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    fault = None
    while True:
        found = successors(net)
        if len(found) != 1:
            names = ", ".join(entry[1] for entry in found) or "nothing"
            fault = f"net {net} after {length} flops leads to {names}"
            break
        kind, name, output, steps = found[0]
        inversions += steps
        if kind == "port":
            if name != port:
                fault = f"reaches {name} after {length} flops"
            break
        if name in visited:
            fault = f"meets {name} a second time"
            break
        visited.add(name)
        length += 1
        inversions += 1
        net = output
    covered += length
    if fault:
        failed += 1
        print(f"chain {chain:2d}: broken, {fault}")
        plusargs.append(f"+length{chain}=0")
    else:
        print(f"chain {chain:2d}: {length} flops, output {'inverted' if inversions % 2 else 'true'}")
        plusargs.append(f"+length{chain}={length} +invert{chain}={inversions % 2}")

if covered != flops:
    failed += 1
    print(f"chains hold {covered} of {flops} scan flops")

if args.plusargs:
    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")
print(f"traced {CHAINS} chains over {covered} flops, {failed} faults")
sys.exit(1 if failed else 0)
