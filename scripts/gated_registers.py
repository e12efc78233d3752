#!/usr/bin/env python3
# Registers behind clock gates
"""Count the registers of a synthesized netlist behind each clock gate.

A register counts as gated when its clock pin is driven by a gate's GCLK output. The table gives each
gate with its register count and a sample register name, and the share of all registers gated.
"""

import argparse
import collections
import re
import sys

REGISTER = re.compile(r"sg13g2_(s?dfr|dll|dlh)")
GATE = re.compile(r"sg13g2_s?lgcp")


def read_netlist(path):
    start = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    instances = {}
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = start.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                    continue
                current = (match.group(1), match.group(2).lstrip("\\"))
                text = [line[match.end():]]
            else:
                text.append(line)
            if ";" in line:
                pins = {p: n.strip().lstrip("\\").strip() for p, n in pin.findall("".join(text))}
                instances[current[1]] = (current[0], pins)
                current = None
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    gate_of_net = {}
    for name, (cell, pins) in instances.items():
        if GATE.match(cell):
            gate_of_net[pins.get("GCLK")] = name
    if not gate_of_net:
        sys.exit(f"gated registers: no clock gate in {args.netlist}")

    registers = 0
    behind = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if not REGISTER.match(cell):
            continue
        registers += 1
        gate = gate_of_net.get(pins.get("CLK"))
        if gate:
            behind[gate].append(name)

    gated = sum(len(names) for names in behind.values())
    for gate in sorted(gate_of_net.values()):
        names = behind.get(gate, [])
        sample = names[0] if names else "-"
        print(f"{gate:60s} {len(names):5d}  {sample}")
    print(f"gated registers: {len(gate_of_net)} gates, {gated} of {registers} registers "
          f"({100.0 * gated / registers:.1f}%)")


if __name__ == "__main__":
    main()
