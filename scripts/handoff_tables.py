#!/usr/bin/env python3
# Integration guide tables from the routed top
import argparse
import re
import sys
import tomllib
from pathlib import Path

EDGES = ("north", "east", "south", "west")


class Missing(Exception):
    pass


def read_def(path):
    """Die, hard instances and pins of the routed top."""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not area or not pins:
        raise Missing(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    die = [int(value) / scale for value in area.groups()]
    hard = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(rfi_band|RM_IHPSG13_\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;",
                             text, re.M):
        name, master, x, y, orientation = match.groups()
        hard.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orientation))
    signals, supplies = [], {}
    for block in re.split(r"\n\s*-\s+", pins.group(1))[1:]:
        name = block.split()[0]
        direction = re.search(r"DIRECTION\s+(\w+)", block).group(1).lower()
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        shapes = [(layer, [int(value) / scale for value in box])
                  for layer, *box in re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)]
        if not place or not shapes:
            raise Missing(f"pin {name} has no placement or shape")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        if "+ SPECIAL" in block:
            supplies[name] = [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in shapes]
        else:
            signals.append((name, direction, shapes[0][0], x, y))
    return die, hard, signals, supplies


def edge_of(x, y, die):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return lines


def pin_rows(signals, die):
    """One row per bus or scalar on each edge, in order along the edge."""
    groups = {}
    for name, direction, layer, x, y in signals:
        edge = edge_of(x, y, die)
        base = re.sub(r"\[\d+\]$", "", name)
        index = re.search(r"\[(\d+)\]$", name)
        along = x if edge in ("north", "south") else y
        entry = groups.setdefault((edge, base), {"direction": direction, "layers": set(), "indices": [], "along": []})
        entry["layers"].add(layer)
        entry["along"].append(along)
        if index:
            entry["indices"].append(int(index.group(1)))
    rows = []
    for edge in EDGES:
        found = sorted(((key[1], value) for key, value in groups.items() if key[0] == edge), key=lambda item: min(item[1]["along"]))
        for base, entry in found:
            indices = entry["indices"]
            label = f"``{base}[{max(indices)}:{min(indices)}]``" if indices else f"``{base}``"
            if indices and len(indices) != max(indices) - min(indices) + 1:
                label = f"``{base}`` ({len(indices)} bits)"
            rows.append([edge, label, entry["direction"], ", ".join(sorted(entry["layers"])),
                         f"{min(entry['along']):.2f}", f"{max(entry['along']):.2f}"])
    return rows


def supply_rows(supplies):
    """The straps that carry each rail's pin, with their width and pitch."""
    rows = []
    for net in sorted(supplies):
        straps = sorted({box for layer, box in supplies[net] if box[2] - box[0] > 10 * (box[3] - box[1])}, key=lambda box: box[1])
        layers = sorted({layer for layer, _ in supplies[net]})
        if not straps:
            raise Missing(f"supply pin {net} has no horizontal strap")
        centres = [(box[1] + box[3]) / 2 for box in straps]
        pitches = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
        rows.append([f"``{net}``", ", ".join(layers), str(len(straps)), f"{straps[0][3] - straps[0][1]:.2f}",
                     ", ".join(f"{pitch:.2f}" for pitch in pitches), f"{centres[0]:.2f} to {centres[-1]:.2f}",
                     f"{straps[0][0]:.2f} to {straps[0][2]:.2f}"])
    return rows


def tap_rows(config):
    sources = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
    if not sources:
        raise Missing(f"{config} gives no [power] sources")
    rows = []
    for net in sorted(sources):
        for layer, x, y in sorted(sources[net], key=lambda tap: (-tap[2], tap[1])):
            rows.append([f"``{net}``", layer, f"{x:.2f}", f"{y:.2f}"])
    return rows


def replace_block(text, name, lines, source):
    begin, end = f".. generated {name} begin", f".. generated {name} end"
    pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
    if not pattern.search(text):
        raise Missing(f"the guide has no block between '{begin}' and '{end}'")
    body = [begin, f".. Written by scripts/handoff_tables.py from {source}; do not edit by hand.", ""] + lines + ["", end]
    return pattern.sub(lambda match: "\n".join(body), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()
    try:
        print(f"tables: reading {args.def_path}")
        die, hard, signals, supplies = read_def(args.def_path)
        width, height = die[2] - die[0], die[3] - die[1]
        outline = [f"The die is {width:,.2f} × {height:,.2f} um, with its origin at the south-west corner. "
                   "The hard instances are placed as follows (origin of the placed instance, in um).", ""]
        outline += list_table(["Instance", "Master", "x", "y", "Orientation"],
                              [[f"``{name}``", f"``{master}``", f"{x:.2f}", f"{y:.2f}", orientation]
                               for name, master, x, y, orientation in sorted(hard)], [30, 40, 12, 12, 12])
        pins = list_table(["Edge", "Pins", "Dir", "Layer", "From (um)", "To (um)"], pin_rows(signals, die), [10, 30, 10, 10, 12, 12])
        supply = list_table(["Rail", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres, y (um)", "Span, x (um)"],
                            supply_rows(supplies), [8, 12, 8, 10, 10, 18, 18])
        taps = list_table(["Rail", "Layer", "x (um)", "y (um)"], tap_rows(args.config), [10, 15, 15, 15])
        text = Path(args.doc).read_text()
        source = "the routed top's DEF and the top's sign-off configuration"
        for name, lines in (("outline", outline), ("pins", pins), ("supply", supply), ("taps", taps)):
            text = replace_block(text, name, lines, source)
        Path(args.doc).write_text(text)
        print(f"tables: {len(signals)} signal pins, {len(supplies)} supply pins and {len(hard)} hard instances written to {args.doc}")
    except (Missing, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as problem:
        print(f"tables: FAIL: {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
