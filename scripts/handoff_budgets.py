#!/usr/bin/env python3
# Port budget tables of the hand-off
import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift", "bist")
PORT = re.compile(r"\[get_ports \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


class Missing(Exception):
    pass


def read_ports(netlist, level):
    """Ports of the level's module as (name, direction, width, lowest bit)."""
    text = Path(netlist).read_text()
    module = re.search(r"^module\s+" + re.escape(level) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise Missing(f"{netlist} holds no module {level}")
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", module.group(2), re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports.append((name, direction, 1, None))
        else:
            ports.append((name, direction, abs(int(high) - int(low)) + 1, min(int(high), int(low))))
    if not ports:
        raise Missing(f"{netlist} declares no ports of {level}")
    return ports


def read_sdc(path):
    """Clocks, delays, drivers, loads, case values and bounds of each port bit."""
    if not Path(path).is_file():
        raise Missing(f"missing file {path}")
    lines = Path(path).read_text().replace("\\\n", " ").splitlines()
    clocks, bits = {}, {}
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        ports = PORT.findall(line)
        if command == "create_clock":
            period = float(words[words.index("-period") + 1])
            name = words[words.index("-name") + 1]
            for port in ports:
                bits.setdefault(port, {})["clock"] = (name, period)
            clocks[name] = period
        elif command in ("set_input_delay", "set_output_delay"):
            value = float(words[1])
            clock = CLOCK.search(line).group(1)
            kinds = [kind for kind in ("min", "max") if f"-{kind}" in words] or ["min", "max"]
            for port in ports:
                entry = bits.setdefault(port, {})
                entry["delay_clock"] = clock
                for kind in kinds:
                    entry[kind] = value
        elif command == "set_driving_cell":
            cell = words[words.index("-lib_cell") + 1]
            for port in ports:
                bits.setdefault(port, {})["driver"] = cell
        elif command == "set_load":
            for port in ports:
                bits.setdefault(port, {})["load"] = float(words[-3] if words[-3] != "-pin_load" else words[-2])
        elif command == "set_case_analysis":
            for port in ports:
                bits.setdefault(port, {})["case"] = words[1]
        elif command == "set_max_delay" and "-from" in line:
            value = float(words[-1])
            head = line.split("-to")[0]
            for port in PORT.findall(head):
                bits.setdefault(port, {})["bound"] = value
    return clocks, bits


def describe(entry, clocks, direction):
    """The budget of one port bit in one mode, as a tuple that equal bits share."""
    if "clock" in entry:
        name, period = entry["clock"]
        return ("clock " + name, f"period {period:g}", "", "", entry.get("driver", ""), "")
    if "case" in entry:
        return ("", f"held at {entry['case']}", "", "", entry.get("driver", ""), "")
    if "max" not in entry:
        return None
    clock = entry["delay_clock"]
    inside = clocks[clock] - entry["max"]
    if "bound" in entry:
        note = f"reset, bound {entry['bound']:g}"
    else:
        note = f"{inside:.2f}"
    load = f"{entry['load']:g}" if "load" in entry and direction == "output" else ""
    return (clock, f"{entry['max']:g}", f"{entry['min']:g}", note, entry.get("driver", "") if direction == "input" else "", load)


def bit_names(name, width, low):
    if low is None:
        return [(name, None)]
    return [(f"{name}[{index}]", index) for index in range(low, low + width)]


def ranges(indices):
    indices = sorted(indices)
    spans, start = [], indices[0]
    for previous, current in zip(indices, indices[1:] + [None]):
        if current != previous + 1:
            spans.append(f"{previous}:{start}" if previous != start else f"{start}")
            start = current
    return spans


def port_limits(config):
    """[[timing.port]] entries of the configuration and its included limits, limits first."""
    entries = []
    data = tomllib.loads(Path(config).read_text())
    if "include" in data:
        entries += tomllib.loads(Path(data["include"]).read_text()).get("timing", {}).get("port", [])
    entries += data.get("timing", {}).get("port", [])
    return entries


def limit_of(entries, port, mode, direction):
    key = "input" if direction == "input" else "output"
    for entry in entries:
        if not fnmatch.fnmatchcase(port, entry["name"]):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if f"{key}_ns" in entry:
            return f"{entry[key + '_ns'][1]:g} ns"
        if f"{key}_pct" in entry:
            return f"{entry[key + '_pct'][1]:g}%"
    return ""


def table(level, handoff, config):
    ports = read_ports(handoff / "netlist" / f"{level}.v", level)
    constraints = {mode: read_sdc(handoff / "sdc" / f"{level}_{mode}_slow.sdc") for mode in MODES}
    entries = port_limits(config)
    rows = []
    for name, direction, width, low in ports:
        groups = {}
        for bit, index in bit_names(name, width, low):
            per_mode = []
            for mode in MODES:
                clocks, bits = constraints[mode]
                found = describe(bits.get(bit, {}), clocks, direction)
                if found is None:
                    raise Missing(f"{level}: port {bit} has no budget, clock or case value in mode {mode}")
                limit = limit_of(entries, name, mode, direction) if found[2] else ""
                per_mode.append(found + (limit,))
            groups.setdefault(tuple(per_mode), []).append(index)
        for per_mode, indices in groups.items():
            label = name if low is None else ", ".join(f"{name}[{span}]" for span in ranges(indices))
            merged = {}
            for mode, values in zip(MODES, per_mode):
                merged.setdefault(values, []).append(mode)
            for values, modes in merged.items():
                rows.append([label, direction, ", ".join(modes), *values])
    return sorted(rows, key=lambda row: (row[0].split("[")[0], row[0], MODES.index(row[2].split(",")[0])))


HEADER = ["Port", "Dir", "Modes", "Clock", "Max delay (ns)", "Min delay (ns)", "Inside (ns)", "Driver", "Load (fF)",
          "Sign-off limit"]


def write(rows, level, handoff):
    with open(handoff / "budgets" / f"{level}_ports.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(HEADER)
        writer.writerows(rows)
    widths = [max(len(str(row[column])) for row in rows + [HEADER]) for column in range(len(HEADER))]
    with open(handoff / "budgets" / f"{level}_ports.txt", "w") as stream:
        stream.write(f"Port budgets of {level}, from the constraints that sign-off read at the slow corner.\n")
        stream.write("Delays count from the mean clock arrival at the registers. Written by scripts/handoff_budgets.py.\n\n")
        for row in [HEADER] + rows:
            stream.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--config", action="append", required=True, help="LEVEL=signoff/LEVEL.toml")
    args = parser.parse_args()
    handoff = Path(args.handoff)
    (handoff / "budgets").mkdir(parents=True, exist_ok=True)
    try:
        for entry in args.config:
            level, config = entry.split("=", 1)
            print(f"budgets: {level}: reading the constraints of {', '.join(MODES)}")
            rows = table(level, handoff, config)
            write(rows, level, handoff)
            print(f"budgets: {level}: {len(rows)} rows in {handoff / 'budgets' / (level + '_ports.txt')}")
    except (Missing, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as problem:
        print(f"budgets: FAIL: {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
