#!/usr/bin/env python3
# Power by unit and class
"""Sum a sign-off power table by design unit and by class of cell.

The table is the per-instance power that sign-off writes from the routed layout, its typical-corner
parasitics and the workload's activity (power/instances.tsv in a level's sign-off folder). Flat synthesis
names registers and macros after their unit, but not the logic between them, nor the clock tree's buffers.
Such a cell is given the unit of the cells that it drives, found by walking the netlist forward, and a
clock buffer whose sinks span several units goes to the clock trunk.
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLASSES = ("clock network", "registers", "logic", "macros")


def cell_class(name, cell):
    if cell.startswith("RM_") or cell == "rfi_band":
        return "macros"
    if "lgcp" in cell or name.startswith(("clkbuf", "clkload", "clk_")):
        return "clock network"
    if re.match(r"sg13g2_(s?dfr|dll|dlh)", cell):
        return "registers"
    return "logic"


def named_unit(name, level):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if level == "moraine" and parts[0] == "u_datapath":
        if parts[1].startswith("g_lane["):
            return "fusion lanes"
        if parts[1].startswith("u_"):
            return "u_datapath." + parts[1]
    return parts[0]


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} from a flat structural netlist."""
    instances = {}
    start = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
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


def attribute(instances, power, level):
    """Give every instance of the power table a unit."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin_name, net in pins.items():
            if pin_name not in OUTPUT_PINS and net:
                loads[net].append(name)

    unit = {}
    for name in power:
        found = named_unit(name, level)
        if found:
            unit[name] = found

    def resolve(name, seen):
        if name in unit:
            return unit[name]
        if name in seen or name not in instances:
            return None
        seen.add(name)
        cell, pins = instances[name]
        counts = collections.Counter()
        for pin_name, net in pins.items():
            if pin_name in OUTPUT_PINS:
                for load in loads.get(net, ()):
                    found = resolve(load, seen)
                    if found:
                        counts[found] += 1
        if not counts:
            result = "(unattributed)"
        elif cell_class(name, cell) == "clock network" and len(counts) > 1:
            result = "(clock trunk)"
        else:
            result = counts.most_common(1)[0][0]
        unit[name] = result
        return result

    sys.setrecursionlimit(100000)
    for name in power:
        if name not in unit and resolve(name, set()) is None:
            unit[name] = "(unattributed)"
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the routed netlist that the table was read from")
    parser.add_argument("--level", required=True, choices=("rfi_band", "moraine"))
    parser.add_argument("--csv", help="write unit, class, internal, switching and leakage in mW here")
    args = parser.parse_args()

    power = {}
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power breakdown: unexpected header in {args.table}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power breakdown: cannot read line {number} of {args.table}")
            power[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:5]))

    print(f"power breakdown: reading {args.netlist}", flush=True)
    instances = read_netlist(args.netlist)
    missing = [name for name, row in power.items() if row[1] + row[2] > 0 and name not in instances
               and named_unit(name, args.level) is None]
    if missing:
        sys.exit(f"power breakdown: {len(missing)} powered instances are not in the netlist, first {missing[0]}")
    unit = attribute(instances, power, args.level)

    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, (cell, internal, switching, leakage) in power.items():
        key = (unit[name], cell_class(name, cell))
        row = sums[key]
        row[0] += internal
        row[1] += switching
        row[2] += leakage
        row[3] += cell_class(name, cell) == "registers"

    units = sorted({key[0] for key in sums}, key=lambda u: -sum(sum(v[:3]) for k, v in sums.items() if k[0] == u))
    total = sum(sum(v[:3]) for v in sums.values())
    print(f"{'unit':28s} {'regs':>6s} " + " ".join(f"{c:>14s}" for c in CLASSES) + f" {'leakage':>9s} {'total':>9s}")
    for name in units:
        row = [sums.get((name, c), [0.0] * 4) for c in CLASSES]
        regs = sums.get((name, "registers"), [0, 0, 0, 0])[3]
        dynamic = [r[0] + r[1] for r in row]
        leakage = sum(r[2] for r in row)
        print(f"{name:28s} {regs:6d} " + " ".join(f"{d:14.3f}" for d in dynamic)
              + f" {leakage:9.4f} {sum(dynamic) + leakage:9.3f}")
    column = [sum(sums.get((u, c), [0.0] * 4)[0] + sums.get((u, c), [0.0] * 4)[1] for u in units) for c in CLASSES]
    leakage = sum(v[2] for v in sums.values())
    print(f"{'total':28s} {sum(v[3] for v in sums.values()):6d} " + " ".join(f"{d:14.3f}" for d in column)
          + f" {leakage:9.4f} {total:9.3f}")
    registers = [v for k, v in sums.items() if k[1] == "registers"]
    print(f"registers: internal {sum(v[0] for v in registers):.3f} mW (clock and data pins), "
          f"output switching {sum(v[1] for v in registers):.3f} mW")

    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("unit,class,internal_mw,switching_mw,leakage_mw,registers\n")
            for (name, kind), (internal, switching, leak, regs) in sorted(sums.items()):
                handle.write(f"{name},{kind},{internal:.4f},{switching:.4f},{leak:.5f},{regs}\n")


if __name__ == "__main__":
    main()
