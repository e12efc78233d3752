#!/usr/bin/env python3
# Static drop over both levels and supply current density
import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import time
from pathlib import Path

# Keep numpy's maths library on one thread, which is all that this check needs.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 5000
EXAMPLES = 5

# The solver merges nodes that lie within half its node pitch (at most 5 um) on each layer,
# so a via row's two nodes can sit up to about 7 um from the cut that they stand for.
VIA_REACH_UM = 8.0
TRIES = 6

ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class CannotJudge(Exception):
    pass


def log(message):
    print(f"ir/em: {message}", flush=True)


def turn(rect, orient):
    """A rectangle turned about the origin."""
    if orient not in ORIENTS:
        raise CannotJudge(f"unknown orientation {orient}")
    a = ORIENTS[orient](rect[0], rect[1])
    b = ORIENTS[orient](rect[2], rect[3])
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))


def shift(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


def read_tech(path):
    """Layers in order with their DC limits (mA per um or per cut), and the fixed vias in um."""
    text = Path(path).read_text()
    layers = []
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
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
    if not layers:
        raise CannotJudge(f"{path} defines no routing or cut layers")
    names = {name for name, _ in layers}

    # Read fixed vias, whose keyword this LEF writes in mixed case
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M | re.I):
        shapes, layer = [], None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer in names:
                values = [float(value) for value in words[1:] if value.upper() != "MASK"][-4:]
                shapes.append((layer, tuple(values)))
            elif keyword in ("POLYGON", "VIARULE"):
                shapes = None
                break
        if shapes:
            vias[match.group(1)] = shapes
    return layers, limits, vias


def read_macros(paths, pin_names):
    """Size, origin and supply pin rectangles (um) of every macro in the given LEFs."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([0-9.eE+-]+)\s+BY\s+([0-9.eE+-]+)", body)
            origin = re.search(r"\bORIGIN\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)", body)
            if not size:
                raise CannotJudge(f"macro {match.group(1)} in {path} has no size")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                if pin.group(1) not in pin_names and not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2)):
                    continue
                shapes, layer = [], None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if not words:
                        continue
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        values = [float(value) for value in words[1:] if value != "MASK"][-4:]
                        shapes.append((layer, tuple(values)))
                    elif words[0] in ("POLYGON", "VIA"):
                        raise CannotJudge(f"pin {pin.group(1)} of {match.group(1)} in {path} holds a {words[0]},"
                                          " which this check does not read")
                pins[pin.group(1)] = shapes
            macros[match.group(1)] = ((float(size.group(1)), float(size.group(2))),
                                      (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                                      pins)
    return macros


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    return found.group(1) if found else None


def points_of(tokens, start):
    """The numbers inside one parenthesized point and the index after it."""
    end = tokens.index(")", start)
    return tokens[start + 1:end], end + 1


class ShapeIndex:
    """Rectangles of one net on one layer, bucketed on a square grid."""

    def __init__(self):
        self.rects = []
        self.bins = {}

    def add(self, rect):
        number = len(self.rects)
        self.rects.append(rect)
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins.setdefault((bx, by), []).append(number)

    def near(self, x0, y0, x1, y1):
        found = set()
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                found.update(self.bins.get((bx, by), ()))
        return [self.rects[number] for number in found]


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = set()
        self.members = set()
        self.shapes = {}
        self.vias = []

    def draw(self, layer, rect):
        self.shapes.setdefault(layer, ShapeIndex()).add(rect)


def via_shapes(name, entry):
    """Shapes of one DEF via relative to its origin, in DEF units."""
    words = entry.split()
    if "VIARULE" in words:
        def values(keyword, count):
            if keyword not in words:
                return None
            at = words.index(keyword)
            return words[at + 1:at + 1 + count]
        bottom, cut, top = values("LAYERS", 3)
        width, height = (int(value) for value in values("CUTSIZE", 2))
        space_x, space_y = (int(value) for value in values("CUTSPACING", 2))
        enclosure = [int(value) for value in values("ENCLOSURE", 4)]
        rows, columns = (int(value) for value in (values("ROWCOL", 2) or (1, 1)))
        origin = [int(value) for value in (values("ORIGIN", 2) or (0, 0))]
        offset = [int(value) for value in (values("OFFSET", 4) or (0, 0, 0, 0))]
        if "PATTERN" in words:
            raise CannotJudge(f"via {name} leaves out cuts by a pattern, which this check does not read")
        span_x = columns * width + (columns - 1) * space_x
        span_y = rows * height + (rows - 1) * space_y
        shapes = []
        for row in range(rows):
            for column in range(columns):
                x = origin[0] - span_x // 2 + column * (width + space_x)
                y = origin[1] - span_y // 2 + row * (height + space_y)
                shapes.append((cut, (x, y, x + width, y + height)))
        for layer, (enclose_x, enclose_y), (move_x, move_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            shapes.append((layer, (origin[0] + move_x - span_x // 2 - enclose_x,
                                   origin[1] + move_y - span_y // 2 - enclose_y,
                                   origin[0] + move_x + span_x - span_x // 2 + enclose_x,
                                   origin[1] + move_y + span_y - span_y // 2 + enclose_y)))
        return shapes
    if "POLYGON" in words:
        raise CannotJudge(f"via {name} holds a polygon, which this check does not read")
    shapes = []
    for rect in re.finditer(r"\+\s*RECT\s+(\S+)(?:\s+\+\s*MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            entry):
        x0, y0, x1, y1 = (int(value) for value in rect.group(2, 3, 4, 5))
        shapes.append((rect.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return shapes


def read_def(path, layers, tech_vias, macro_paths):
    """Every drawn shape and via cut of each supply net, in DEF units."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CannotJudge(f"{path} gives no units")
    scale = int(units.group(1))
    cut_names = {name for name, kind in layers if kind == "CUT"}

    # Collect via definitions
    vias = {name: [(layer, tuple(round(value * scale) for value in rect)) for layer, rect in shapes]
            for name, shapes in tech_vias.items()}
    for entry in (section(text, "VIAS") or "").split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name:
            vias[name.group(1)] = via_shapes(name.group(1), entry)

    # Walk the special nets
    special = section(text, "SPECIALNETS")
    if special is None:
        raise CannotJudge(f"{path} has no special nets")
    nets = {}
    for statement in special.split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = nets.setdefault(tokens[1], Net(tokens[1]))
        at = 2
        while at < len(tokens) and tokens[at] == "(":
            if tokens[at + 1] == "*":
                net.pins.add(tokens[at + 2])
            elif tokens[at + 1] != "PIN":
                net.members.add((tokens[at + 1], tokens[at + 2]))
            at = tokens.index(")", at) + 1
        layer, width, last, placed = None, 0, None, None
        while at < len(tokens):
            token = tokens[at]
            if token == "+":
                keyword = tokens[at + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    at += 3 if keyword == "SHIELD" else 2
                    layer, width, last, placed = tokens[at], int(tokens[at + 1]), None, None
                    at += 2
                elif keyword in ("SHAPE", "MASK"):
                    at += 3
                elif keyword == "RECT":
                    rect_layer = tokens[at + 2]
                    first, after = points_of(tokens, tokens.index("(", at + 3))
                    second, at = points_of(tokens, after)
                    x0, y0, x1, y1 = (int(value) for value in first[:2] + second[:2])
                    net.draw(rect_layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif keyword in ("POLYGON", "STYLE", "VIA"):
                    raise CannotJudge(f"{path}: special net {net.name} uses + {keyword}, which this check does not read")
                else:
                    layer = None
                    at += 2
                    while at < len(tokens) and tokens[at] not in ("+", "NEW"):
                        at += 1
            elif token == "NEW":
                layer, width, last, placed = tokens[at + 1], int(tokens[at + 2]), None, None
                at += 3
            elif token == "(":
                values, at = points_of(tokens, at)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                if last is not None and width > 0:
                    half = width // 2
                    if y == last[1]:
                        net.draw(layer, (min(x, last[0]) - extension, y - half, max(x, last[0]) + extension, y + half))
                    elif x == last[0]:
                        net.draw(layer, (x - half, min(y, last[1]) - extension, x + half, max(y, last[1]) + extension))
                    else:
                        raise CannotJudge(f"{path}: special net {net.name} has a diagonal wire at ({x}, {y})")
                last = (x, y)
            elif token == "MASK":
                at += 2
            elif token == "DO":
                columns, rows, step_x, step_y = (int(tokens[at + offset]) for offset in (1, 3, 5, 6))
                name, origin = placed
                for column in range(columns):
                    for row in range(rows):
                        if column or row:
                            place_via(net, name, vias[name], origin[0] + column * step_x, origin[1] + row * step_y,
                                      cut_names)
                at += 7
            elif layer is not None and last is not None:
                if token not in vias:
                    raise CannotJudge(f"{path}: special net {net.name} places via {token}, which no LEF or DEF defines")
                place_via(net, token, vias[token], last[0], last[1], cut_names)
                placed = (token, last)
                at += 1
            else:
                at += 1

    # Add the supply pins of the block
    for statement in (section(text, "PINS") or "").split(";"):
        owner = re.search(r"\+\s*NET\s+(\S+)", statement)
        if not owner or owner.group(1) not in nets:
            continue
        if "POLYGON" in statement or "+ VIA" in statement:
            raise CannotJudge(f"{path}: a pin of {owner.group(1)} holds a polygon or via, which this check does not read")
        for port in re.split(r"\+\s*PORT\b", statement):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            shapes = re.findall(r"\+\s*LAYER\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if shapes and not place:
                raise CannotJudge(f"{path}: a pin of {owner.group(1)} is not placed")
            for layer, *values in shapes:
                rect = turn(tuple(int(value) for value in values), place.group(3))
                nets[owner.group(1)].draw(layer, shift(rect, int(place.group(1)), int(place.group(2))))

    # Add the supply pins of placed cells and macros
    pin_names = set().union(*(net.pins for net in nets.values()), *({pin for _, pin in net.members} for net in nets.values()))
    macros = read_macros(macro_paths, pin_names)
    unknown = {}
    for statement in (section(text, "COMPONENTS") or "").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                         statement, re.S)
        if not found:
            continue
        instance, master, x, y, orient = found.groups()
        if master not in macros:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        (width, height), origin, pins = macros[master]
        box = turn((0, 0, round(width * scale), round(height * scale)), orient)
        for net in nets.values():
            for pin, shapes in pins.items():
                if pin not in net.pins and (instance, pin) not in net.members:
                    continue
                for layer, rect in shapes:
                    local = tuple(round((value + origin[index % 2]) * scale) for index, value in enumerate(rect))
                    net.draw(layer, shift(turn(local, orient), int(x) - box[0], int(y) - box[1]))
    return nets, scale, unknown


def place_via(net, name, shapes, x, y, cut_names):
    cuts = [(layer, shift(rect, x, y)) for layer, rect in shapes if layer in cut_names]
    if not cuts:
        raise CannotJudge(f"via {name} of {net.name} has no cut")
    for layer, rect in shapes:
        if layer not in cut_names:
            net.draw(layer, shift(rect, x, y))
    cut_layers = {layer for layer, _ in cuts}
    for cut in cut_layers:
        centers = [((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2) for layer, rect in cuts if layer == cut]
        net.vias.append((cut, name, (x, y), numpy.array(centers)))


def clip(a, b, rect):
    """The part of the segment a-b inside rect, as parameters along it, or None."""
    low, high = 0.0, 1.0
    for axis in (0, 1):
        start, step = a[axis], b[axis] - a[axis]
        lower, upper = rect[axis], rect[axis + 2]
        if step == 0:
            if start < lower or start > upper:
                return None
            continue
        t0, t1 = (lower - start) / step, (upper - start) / step
        if t0 > t1:
            t0, t1 = t1, t0
        low, high = max(low, t0), min(high, t1)
        if low > high:
            return None
    return low, high


def drawn_width(index, a, b):
    """Narrowest cross-section of the drawn metal along the segment, or None where some part is bare."""
    if index is None:
        return None
    horizontal = abs(b[0] - a[0]) > abs(b[1] - a[1])
    across = 1 if horizontal else 0
    candidates = index.near(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))

    # Prefer one shape that holds the whole piece
    whole = [rect[across + 2] - rect[across] for rect in candidates
             if rect[0] <= min(a[0], b[0]) and max(a[0], b[0]) <= rect[2]
             and rect[1] <= min(a[1], b[1]) and max(a[1], b[1]) <= rect[3]]
    if whole:
        return max(whole)

    # Otherwise cover the piece with several shapes
    spans = []
    for rect in candidates:
        part = clip(a, b, rect)
        if part:
            spans.append((part[0], part[1], rect[across + 2] - rect[across]))
    marks = sorted({0.0, 1.0, *(value for span in spans for value in span[:2])})
    narrowest = None
    for low, high in zip(marks, marks[1:]):
        if high - low < 1e-9:
            continue
        middle = (low + high) / 2
        widths = [span[2] for span in spans if span[0] <= middle <= span[1]]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


def reaches(index, point, centers, reach):
    """Whether drawn metal joins point in a straight line to one of the nearest cut centres within reach."""
    distance = numpy.hypot(centers[:, 0] - point[0], centers[:, 1] - point[1])
    for number in numpy.argsort(distance)[:TRIES]:
        if distance[number] > reach:
            break
        target = (int(centers[number][0]), int(centers[number][1]))
        if point == target or drawn_width(index, point, target) is not None:
            return True
    return False


def cut_layer_between(layers, lower, upper):
    names = [name for name, _ in layers]
    if lower not in names or upper not in names:
        return None
    i, j = sorted((names.index(lower), names.index(upper)))
    cuts = [name for name, kind in layers[i + 1:j] if kind == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


def share_cuts(net, rows, scale, layers):
    """Cuts that each via row stands for, from the vias that its two nodes reach through drawn metal."""
    reach = round(VIA_REACH_UM * scale)
    by_cut = {}
    for number, row in enumerate(rows):
        by_cut.setdefault(row["cut"], []).append(number)
    names = [name for name, _ in layers]
    cuts = [0] * len(rows)
    matched = [False] * len(rows)
    for cut, numbers in by_cut.items():
        grid = {}
        for number in numbers:
            row = rows[number]
            for point in (row["a"], row["b"]):
                grid.setdefault((point[0] // BIN, point[1] // BIN), set()).add(number)
        lower, upper = names[names.index(cut) - 1], names[names.index(cut) + 1]
        for via_cut, name, origin, centers in net.vias:
            if via_cut != cut:
                continue
            x0, y0 = centers.min(axis=0) - reach
            x1, y1 = centers.max(axis=0) + reach
            nearby = set()
            for bx in range(int(x0) // BIN, int(x1) // BIN + 1):
                for by in range(int(y0) // BIN, int(y1) // BIN + 1):
                    nearby.update(grid.get((bx, by), ()))
            joined = []
            for number in sorted(nearby):
                row = rows[number]
                bottom, top = (row["a"], row["b"]) if row["lower"] == lower else (row["b"], row["a"])
                if (reaches(net.shapes.get(lower), bottom, centers, reach)
                        and reaches(net.shapes.get(upper), top, centers, reach)):
                    joined.append((number, bottom, top))
            if not joined:
                continue
            bottoms = numpy.array([item[1] for item in joined], dtype=float)
            tops = numpy.array([item[2] for item in joined], dtype=float)
            distance = numpy.maximum(
                numpy.hypot(centers[:, None, 0] - bottoms[None, :, 0], centers[:, None, 1] - bottoms[None, :, 1]),
                numpy.hypot(centers[:, None, 0] - tops[None, :, 0], centers[:, None, 1] - tops[None, :, 1]))
            owner = numpy.argmin(distance, axis=1)
            for position, (number, _, _) in enumerate(joined):
                matched[number] = True
                if distance[:, position].min() <= reach:
                    cuts[number] += int((owner == position).sum())
                rows[number].setdefault("via", (name, origin, len(centers)))
    return cuts, matched


def judge_currents(level, folder, def_path, layers, limits, tech_vias, macro_paths, scale_load, fraction):
    """Worst use of each layer's limit on every supply net of one level; returns the failure count."""
    files = sorted((folder / "ir").glob("*.current.csv"))
    if not files:
        raise CannotJudge(f"no ir/*.current.csv under {folder}")
    if not Path(def_path).is_file():
        raise CannotJudge(f"missing file {def_path}")

    # Check that the layout is the one the currents were solved on
    report = json.loads((folder / "report.json").read_text())
    inputs = report.get("inputs")
    if inputs:
        digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
        if digest not in inputs.values():
            read = [name for name in inputs if name.endswith(".def")]
            raise CannotJudge(f"{def_path} is not the layout that the run in {folder} read"
                              f" ({', '.join(read) or 'no DEF listed'})")
        log(f"{level}: {def_path} is the layout that the run in {folder} read")
    else:
        log(f"{level}: {folder}/report.json lists no inputs, so the match of {def_path} to its currents is unchecked")

    started = time.time()
    log(f"{level}: reading {def_path}")
    nets, unit, unknown = read_def(def_path, layers, tech_vias, macro_paths)
    for net in nets.values():
        log(f"{level}: {net.name}: {sum(len(index.rects) for index in net.shapes.values())} drawn shapes,"
            f" {len(net.vias)} via cut arrays")
    if unknown:
        log(f"{level}: no LEF given for {len(unknown)} masters ({', '.join(sorted(unknown)[:6])}"
            f"{', ...' if len(unknown) > 6 else ''}), so their supply pins are not drawn here")

    failures = 0
    for path in files:
        name = path.name[:-len(".current.csv")]
        if name not in nets:
            raise CannotJudge(f"{def_path} has no special net {name} for {path}")
        net = nets[name]

        # Read the current file
        rows = []
        with open(path) as stream:
            reader = csv.DictReader(stream)
            absent = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if absent:
                raise CannotJudge(f"{path} lacks the columns {', '.join(absent)}")
            for line, row in enumerate(reader, start=2):
                try:
                    a = (round(float(row["Node0 X location"]) * unit), round(float(row["Node0 Y location"]) * unit))
                    b = (round(float(row["Node1 X location"]) * unit), round(float(row["Node1 Y location"]) * unit))
                    amperes = abs(float(row["Current"]))
                except (TypeError, ValueError):
                    raise CannotJudge(f"{path} line {line} holds a value that is not a number")
                if not math.isfinite(amperes):
                    raise CannotJudge(f"{path} line {line} holds a current that is not finite")
                lower, upper = row["Node0 Layer"], row["Node1 Layer"]
                entry = {"line": line, "a": a, "b": b, "mA": amperes * 1e3 * scale_load, "lower": lower, "upper": upper}
                if lower != upper:
                    entry["cut"] = cut_layer_between(layers, lower, upper)
                    if entry["cut"] is None:
                        raise CannotJudge(f"{path} line {line}: no single cut layer between {lower} and {upper}")
                rows.append(entry)
        if not rows:
            raise CannotJudge(f"{path} has no segments")
        wires = [row for row in rows if "cut" not in row]
        vias = [row for row in rows if "cut" in row]
        log(f"{level}: {path.name}: {len(wires)} wire pieces and {len(vias)} via pieces read")

        # Judge each wire piece at the drawn metal that holds it
        undrawn = []
        worst = {}
        for row in wires:
            layer = row["lower"]
            if layer not in limits:
                raise CannotJudge(f"the technology LEF gives {layer} no DC current limit")
            width = drawn_width(net.shapes.get(layer), row["a"], row["b"])
            if width is None:
                undrawn.append(row)
                continue
            width_um = width / unit
            density = row["mA"] / width_um
            ratio = density / (fraction * limits[layer])
            failures += ratio > 1
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, row, f"{row['mA']:.4g} mA, {width_um:g} um wide, {density:.4g} mA/um")
        log(f"{level}: {path.name}: {len(wires) - len(undrawn)} wire pieces judged")

        # Judge each via piece per cut
        cuts, matched = share_cuts(net, vias, unit, layers)
        single = 0
        for row, count, found in zip(vias, cuts, matched):
            layer = row["cut"]
            if layer not in limits:
                raise CannotJudge(f"the technology LEF gives {layer} no DC current limit")
            if not found:
                undrawn.append(row)
                continue
            if count == 0:
                single += 1
            count = max(count, 1)
            per_cut = row["mA"] / count
            ratio = per_cut / (fraction * limits[layer])
            failures += ratio > 1
            if layer not in worst or ratio > worst[layer][0]:
                via_name = row["via"][0]
                worst[layer] = (ratio, row, f"{row['mA']:.4g} mA over {count} of the {row['via'][2]} cuts of"
                                            f" {via_name}, {per_cut:.4g} mA per cut")
        log(f"{level}: {path.name}: {len(vias) - sum(not found for found in matched)} via pieces judged"
            + (f", {single} of them taken as one cut because their via's cuts lie nearer other rows" if single else ""))

        # Report the worst piece of each layer
        for layer, (ratio, row, detail) in sorted(worst.items(), key=lambda item: [n for n, _ in layers].index(item[0])):
            state = "over" if ratio > 1 else "ok"
            log(f"{level} {name:4s} {layer:9s} {100 * ratio:6.1f}% of {100 * fraction:.0f}% of"
                f" {limits[layer]:g} {state}: {where(row, unit)}, {detail}")
        cut_names = {layer for layer, kind in layers if kind == "CUT"}
        wire_layers = [layer for layer in worst if layer not in cut_names]
        via_layers = [layer for layer in worst if layer in cut_names]
        for kind, group in (("wire", wire_layers), ("via", via_layers)):
            if group:
                layer = max(group, key=lambda layer: worst[layer][0])
                ratio, row, detail = worst[layer]
                log(f"{level} {name}: worst {kind} on {layer} at {where(row, unit)}: {detail},"
                    f" {100 * ratio:.1f}% of the allowed {fraction * limits[layer]:g}")

        # Fail on pieces that no drawn shape holds
        if undrawn:
            failures += len(undrawn)
            log(f"{level} {name}: FAIL: {len(undrawn)} pieces lie on no drawn shape of their layer, first:")
            for row in undrawn[:EXAMPLES]:
                log(f"    {path.name} line {row['line']}: {row['lower']}-{row['upper']} {where(row, unit)},"
                    f" {row['mA']:.4g} mA")
    log(f"{level}: judged in {time.time() - started:.0f} s")
    return failures


def where(row, unit):
    a = f"({row['a'][0] / unit:g}, {row['a'][1] / unit:g})"
    b = f"({row['b'][0] / unit:g}, {row['b'][1] / unit:g})"
    return a if a == b else f"{a} to {b}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell, macro or partition LEF")
    parser.add_argument("--level", action="append", required=True, help="NAME:SIGNOFF_FOLDER:DEF")
    parser.add_argument("--scale", type=float, default=1.25, help="load over the workload's peak power")
    parser.add_argument("--drop-limit-pct", type=float, default=2.0)
    parser.add_argument("--em-fraction", type=float, default=0.7)
    args = parser.parse_args()
    failed = False
    try:
        # Read the technology's limits
        for path in [args.tech_lef, *args.lef]:
            if not Path(path).is_file():
                raise CannotJudge(f"missing file {path}")
        layers, limits, tech_vias = read_tech(args.tech_lef)
        log("DC limits of {} (mA/um, mA/cut), held to {:.0f}%: {}".format(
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
            log(f"{name}: worst drop {figures['ir_drop_pct']:.3f}% ({figures['ir_drop_mv']:.2f} mV) at peak,"
                f" {pct:.3f}% ({mv:.2f} mV) at {args.scale:g} times peak")
        state = "within" if total_pct <= args.drop_limit_pct else "OVER"
        log(f"drop of all levels {total_pct:.3f}% ({total_mv:.2f} mV) at {args.scale:g} times peak,"
            f" {state} the {args.drop_limit_pct:g}% limit")
        failed |= total_pct > args.drop_limit_pct

        # Hold every segment and via to its limit
        for name, folder, def_path in levels:
            failures = judge_currents(name, folder, def_path, layers, limits, tech_vias, args.lef,
                                      args.scale, args.em_fraction)
            if failures:
                log(f"{name}: {failures} pieces over {100 * args.em_fraction:.0f}% of their limit or on no drawn shape")
                failed = True
    except (CannotJudge, OSError, json.JSONDecodeError) as problem:
        log(f"FAIL: cannot judge: {problem}")
        sys.exit(1)
    if failed:
        log("FAIL")
        sys.exit(1)
    log("PASS")


if __name__ == "__main__":
    main()
