#!/usr/bin/env python3
# Static drop over both levels and supply current density
import argparse
import csv
import json
import re
import sys
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE_UM = 0.005


class CannotJudge(Exception):
    pass


def read_tech(path):
    """Routing and cut layers in order, with their DC current limits (mA per um or per cut)."""
    text = Path(path).read_text()
    layers = []
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body)
        if density:
            limits[name] = float(density.group(1))
        elif "DCCURRENTDENSITY" in body:
            raise CannotJudge(f"the DC current limit of {name} is a table, which this check does not read")
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        vias[match.group(1)] = via_cuts(match.group(2), layers, "LAYER", r"RECT\s+([^;]*);")
    return layers, limits, vias


def via_cuts(body, layers, layer_word, rect_pattern):
    """The cut layer of a via and its number of cuts."""
    cut_names = {name for name, kind in layers if kind == "CUT"}
    counts = {}
    current = None
    for token in re.finditer(layer_word + r"\s+(\S+)|" + rect_pattern, body):
        if token.group(1):
            current = token.group(1)
        elif current in cut_names:
            counts[current] = counts.get(current, 0) + 1
    if len(counts) != 1:
        return None
    return next(iter(counts.items()))


def read_def(path, layers, tech_vias):
    """Supply nets' wire rectangles (um) by layer and their vias by location."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CannotJudge(f"{path} gives no units")
    scale = float(units.group(1))
    cut_names = {name for name, kind in layers if kind == "CUT"}
    vias = dict(tech_vias)
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.S | re.M)
    if section:
        for via in section.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", via)
            if not name:
                continue
            rule = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", via)
            if rule:
                rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", via)
                vias[name.group(1)] = (rule.group(1), int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1)
            else:
                count = sum(1 for layer in re.findall(r"\+\s*RECT\s+(\S+)", via) if layer in cut_names)
                cut = [layer for layer in re.findall(r"\+\s*RECT\s+(\S+)", via) if layer in cut_names]
                vias[name.group(1)] = (cut[0], count) if cut else None
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if not special:
        raise CannotJudge(f"{path} has no special nets")
    nets = {}
    for block in re.split(r"\n\s*-\s+", special.group(1))[1:]:
        net = block.split()[0]
        wires, placed = {}, {}
        for route in re.finditer(r"(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW)\s+(\S+)\s+(\d+)(.*?)(?=\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|USE|SHIELD)|;|$)",
                                 block, re.S):
            layer, width = route.group(1), int(route.group(2)) / scale
            points, last = [], None
            for item in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_][\w$.\-]*)", route.group(3)):
                if item.group(1):
                    x = last[0] if item.group(1) == "*" else int(item.group(1)) / scale
                    y = last[1] if item.group(2) == "*" else int(item.group(2)) / scale
                    last = (x, y)
                    points.append(last)
                elif item.group(3) not in ("SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE",
                                           "BLOCKAGEWIRE", "IOWIRE", "PADRING", "FILLWIRE", "DRCFILL", "MASK",
                                           "DO", "BY", "STEP") and last is not None:
                    placed.setdefault((round(last[0], 3), round(last[1], 3)), []).append(item.group(3))
            half = width / 2
            for a, b in zip(points, points[1:]):
                box = (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)
                wires.setdefault(layer, []).append((box, width))
        for rect in re.finditer(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
            x0, y0, x1, y1 = (int(value) / scale for value in rect.group(2, 3, 4, 5))
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            wires.setdefault(rect.group(1), []).append((box, min(box[2] - box[0], box[3] - box[1])))
        nets[net] = (wires, placed)
    return nets, vias


def inside(point, box):
    return (box[0] - TOLERANCE_UM <= point[0] <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= point[1] <= box[3] + TOLERANCE_UM)


def segment_width(wires, layer, a, b):
    """Width of the widest strap that holds the whole segment, across its run."""
    horizontal = abs(a[1] - b[1]) < abs(a[0] - b[0])
    widths = [box[3] - box[1] if horizontal else box[2] - box[0]
              for box, _ in wires.get(layer, []) if inside(a, box) and inside(b, box)]
    return max(widths) if widths else None


def cut_between(layers, lower, upper):
    names = [name for name, _ in layers]
    if lower not in names or upper not in names:
        return None
    i, j = sorted((names.index(lower), names.index(upper)))
    cuts = [name for name, kind in layers[i + 1:j] if kind == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


def judge_currents(level, folder, def_path, layers, limits, tech_vias, scale, fraction):
    """Worst use of each layer's limit on every supply net of one level."""
    files = sorted((folder / "ir").glob("*.current.csv"))
    if not files:
        raise CannotJudge(f"no ir/*.current.csv under {folder}")
    if not Path(def_path).is_file():
        raise CannotJudge(f"missing file {def_path}")
    print(f"ir/em: {level}: reading {def_path}")
    nets, vias = read_def(def_path, layers, tech_vias)
    worst = {}
    failures = 0
    for path in files:
        net = path.name[:-len(".current.csv")]
        if net not in nets:
            raise CannotJudge(f"{def_path} has no special net {net} for {path}")
        wires, placed = nets[net]
        with open(path) as stream:
            reader = csv.DictReader(stream)
            absent = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if absent:
                raise CannotJudge(f"{path} lacks the columns {', '.join(absent)}")
            rows = 0
            for row in reader:
                rows += 1
                try:
                    a = (float(row["Node0 X location"]), float(row["Node0 Y location"]))
                    b = (float(row["Node1 X location"]), float(row["Node1 Y location"]))
                    amperes = abs(float(row["Current"]))
                except ValueError:
                    raise CannotJudge(f"{path} row {rows} holds a value that is not a number")
                milliamperes = amperes * 1e3 * scale
                lower, upper = row["Node0 Layer"], row["Node1 Layer"]
                if lower == upper:
                    layer = lower
                    width = segment_width(wires, layer, a, b)
                    if width is None:
                        raise CannotJudge(f"{path} row {rows}: no {net} wire on {layer} holds ({a[0]:g}, {a[1]:g})"
                                          f" to ({b[0]:g}, {b[1]:g})")
                    density, unit, where = milliamperes / width, "mA/um", f"{width:g} um wide"
                else:
                    layer = cut_between(layers, lower, upper)
                    if layer is None:
                        raise CannotJudge(f"{path} row {rows}: no single cut layer between {lower} and {upper}")
                    found = [vias.get(name) for name in placed.get((round(a[0], 3), round(a[1], 3)), [])]
                    cuts = sum(count for entry in found if entry and entry[0] == layer for count in [entry[1]])
                    if not cuts:
                        raise CannotJudge(f"{path} row {rows}: no {layer} via of {net} at ({a[0]:g}, {a[1]:g})")
                    density, unit, where = milliamperes / cuts, "mA/cut", f"{cuts} cuts"
                if layer not in limits:
                    raise CannotJudge(f"the technology LEF gives {layer} no DC current limit")
                allowed = fraction * limits[layer]
                ratio = density / allowed
                if ratio > 1:
                    failures += 1
                key = (net, layer)
                if key not in worst or ratio > worst[key][0]:
                    worst[key] = (ratio, density, allowed, unit, f"({a[0]:g}, {a[1]:g}) to ({b[0]:g}, {b[1]:g}), {where}")
            if rows == 0:
                raise CannotJudge(f"{path} has no segments")
            print(f"ir/em: {level}: {path.name}: {rows} segments and vias read")
    for (net, layer), (ratio, density, allowed, unit, where) in sorted(worst.items()):
        state = "over" if ratio > 1 else "ok"
        print(f"ir/em: {level} {net:5s} {layer:9s} worst {density:9.4f} {unit:6s} of {allowed:7.3f} allowed"
              f" ({100 * ratio:5.1f}%) {state}: {where}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--level", action="append", required=True, help="NAME:SIGNOFF_FOLDER:DEF")
    parser.add_argument("--scale", type=float, default=1.25, help="load over the workload's peak power")
    parser.add_argument("--drop-limit-pct", type=float, default=2.0)
    parser.add_argument("--em-fraction", type=float, default=0.7)
    args = parser.parse_args()
    failed = False
    try:
        # Read the technology's limits
        if not Path(args.tech_lef).is_file():
            raise CannotJudge(f"missing file {args.tech_lef}")
        layers, limits, tech_vias = read_tech(args.tech_lef)
        print("ir/em: DC limits of {} (mA/um, mA/cut), held to {:.0f}%: {}".format(
            args.tech_lef, 100 * args.em_fraction, ", ".join(f"{name} {value:g}" for name, value in limits.items())))
        levels = []
        for entry in args.level:
            parts = entry.split(":")
            if len(parts) != 3:
                raise CannotJudge(f"--level {entry} is not NAME:SIGNOFF_FOLDER:DEF")
            levels.append((parts[0], Path(parts[1]), parts[2]))

        # Add the levels' worst drops at the scaled load
        total_pct = total_mv = 0.0
        for name, folder, _ in levels:
            report = folder / "report.json"
            if not report.is_file():
                raise CannotJudge(f"missing file {report}")
            figures = json.loads(report.read_text()).get("figures", {})
            absent = [figure for figure in ("ir_drop_pct", "ir_drop_mv") if not isinstance(figures.get(figure), (int, float))]
            if absent:
                raise CannotJudge(f"{report} has no figure {', '.join(absent)}")
            pct, mv = figures["ir_drop_pct"] * args.scale, figures["ir_drop_mv"] * args.scale
            total_pct += pct
            total_mv += mv
            print(f"ir/em: {name}: worst drop {figures['ir_drop_pct']:.3f}% ({figures['ir_drop_mv']:.2f} mV) at peak,"
                  f" {pct:.3f}% ({mv:.2f} mV) at {args.scale:g} times peak")
        state = "within" if total_pct <= args.drop_limit_pct else "OVER"
        print(f"ir/em: drop of all levels {total_pct:.3f}% ({total_mv:.2f} mV) at {args.scale:g} times peak,"
              f" {state} the {args.drop_limit_pct:g}% limit")
        failed |= total_pct > args.drop_limit_pct

        # Hold every segment and via to its limit
        for name, folder, def_path in levels:
            failures = judge_currents(name, folder, def_path, layers, limits, tech_vias, args.scale, args.em_fraction)
            if failures:
                print(f"ir/em: {name}: {failures} segments or vias over {100 * args.em_fraction:.0f}% of their limit")
                failed = True
    except (CannotJudge, OSError, json.JSONDecodeError) as problem:
        print(f"ir/em: FAIL: cannot judge: {problem}")
        sys.exit(1)
    if failed:
        print("ir/em: FAIL")
        sys.exit(1)
    print("ir/em: PASS")


if __name__ == "__main__":
    main()
