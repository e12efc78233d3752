#!/usr/bin/env python3
# Outline and pin comparison
import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def rectangle(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_lef(path):
    """Outline and pins of a block abstract, in nanometres."""
    text = open(path).read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        sys.exit(f"outline check: {path} holds {len(macros)} macros, expected one")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"outline check: {path} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.M)
    ox, oy = (nm(origin.group(1)), nm(origin.group(2))) if origin else (0, 0)
    die = (-ox, -oy, nm(size.group(1)) - ox, nm(size.group(2)) - oy)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    sys.exit(f"outline check: {path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer,) + rectangle(*(nm(word) for word in words[1:5])))
            elif words[0] in ("POLYGON", "VIA"):
                sys.exit(f"outline check: {path}: pin {name} has a {words[0]}, which this check does not read")
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", tuple(sorted(shapes)))
    return die, pins


def read_def(path):
    """Die and ports of a layout, in nanometres."""
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        sys.exit(f"outline check: {path} has no UNITS")
    scale = 1000 / int(units.group(1))
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not area:
        sys.exit(f"outline check: {path} has no rectangular DIEAREA")
    die = rectangle(*(round(int(value) * scale) for value in area.groups()))
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"outline check: {path} has no PINS section")
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        words = entry.replace("(", " ").replace(")", " ").split()
        name = words[0]
        direction = ""
        use = "SIGNAL"
        shapes = []
        pending = []
        i = 1
        while i < len(words):
            word = words[i]
            if word == "DIRECTION":
                direction = words[i + 1]
            elif word == "USE":
                use = words[i + 1]
            elif word == "LAYER":
                layer = words[i + 1]
                j = i + 2
                if words[j] == "MASK" or words[j] == "SPACING" or words[j] == "DESIGNRULEWIDTH":
                    j += 2
                pending.append((layer, [int(value) for value in words[j:j + 4]]))
                i = j + 3
            elif word in ("POLYGON", "VIA"):
                sys.exit(f"outline check: {path}: pin {name} has a {word}, which this check does not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[i + 1]), int(words[i + 2]), words[i + 3]
                turn = ORIENTATIONS[orient]
                for layer, (x0, y0, x1, y1) in pending:
                    ax, ay = turn(x0, y0)
                    bx, by = turn(x1, y1)
                    box = rectangle(ax + x, ay + y, bx + x, by + y)
                    shapes.append((layer,) + tuple(round(value * scale) for value in box))
                pending = []
                i += 3
            i += 1
        if pending:
            sys.exit(f"outline check: {path}: pin {name} has shapes but no placement")
        pins[name] = (direction, use, tuple(sorted(shapes)))
    if len(pins) != int(section.group(1)):
        sys.exit(f"outline check: {path}: PINS says {section.group(1)}, read {len(pins)}")
    return die, pins


def read_table(path):
    """Outline and pins as this script writes them."""
    die = None
    pins = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "die" and len(words) == 5:
            die = tuple(int(word) for word in words[1:])
        elif words[0] == "pin" and len(words) == 9:
            name, direction, use, layer = words[1:5]
            shape = (layer,) + tuple(int(word) for word in words[5:9])
            old = pins.get(name, (direction, use, ()))
            if old[:2] != (direction, use):
                sys.exit(f"outline check: {path}:{number}: pin {name} changes direction or use")
            pins[name] = (direction, use, tuple(sorted(old[2] + (shape,))))
        else:
            sys.exit(f"outline check: {path}:{number}: cannot read '{line.strip()}'")
    if die is None:
        sys.exit(f"outline check: {path} has no die line")
    return die, pins


def nm(text):
    return round(float(text) * 1000)


def read(path):
    try:
        open(path).close()
    except OSError as error:
        sys.exit(f"outline check: cannot read {path}: {error.strerror}")
    if path.endswith(".lef"):
        return read_lef(path)
    if path.endswith(".def"):
        return read_def(path)
    return read_table(path)


def write_table(path, source, die, pins, note):
    with open(path, "w") as out:
        out.write(f"# Generated by scripts/check_outline.py --write from {note}. Do not edit.\n")
        out.write("# Units are nanometres; each pin line is one shape: name, direction, use, layer, box.\n")
        out.write("die {} {} {} {}\n".format(*die))
        for name in sorted(pins):
            direction, use, shapes = pins[name]
            for layer, x0, y0, x1, y1 in shapes:
                out.write(f"pin {name} {direction} {use} {layer} {x0} {y0} {x1} {y1}\n")
    print(f"outline check: wrote {len(pins)} pins of {source} to {path}")


def compare(reference, candidate, limit):
    ref_die, ref_pins = reference
    new_die, new_pins = candidate
    faults = []
    if ref_die != new_die:
        faults.append(f"die {new_die}, reference {ref_die}")
    for name in sorted(set(ref_pins) - set(new_pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        faults.append(f"pin {name} is not in the reference")
    for name in sorted(set(ref_pins) & set(new_pins)):
        ref_direction, ref_use, ref_shapes = ref_pins[name]
        new_direction, new_use, new_shapes = new_pins[name]
        if (ref_direction, ref_use) != (new_direction, new_use):
            faults.append(f"pin {name} is {new_direction} {new_use}, reference {ref_direction} {ref_use}")
        if ref_shapes != new_shapes:
            lost = sorted(set(ref_shapes) - set(new_shapes))
            added = sorted(set(new_shapes) - set(ref_shapes))
            faults.append(f"pin {name} shapes differ: reference has {lost[:2]}, candidate has {added[:2]}")
    for fault in faults[:limit]:
        print(f"  FAIL: {fault}")
    if len(faults) > limit:
        print(f"  and {len(faults) - limit} more")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare a layout's outline and pins with a reference")
    parser.add_argument("reference", help="LEF, DEF or table of the reference")
    parser.add_argument("candidate", nargs="?", help="LEF, DEF or table to compare")
    parser.add_argument("--write", metavar="TABLE", help="write the reference as a table instead")
    parser.add_argument("--note", default="", help="provenance for the table's first line")
    parser.add_argument("--limit", type=int, default=20, help="differences to print")
    args = parser.parse_args()

    reference = read(args.reference)
    if args.write:
        write_table(args.write, args.reference, *reference, args.note or args.reference)
        return 0
    if not args.candidate:
        parser.error("give a candidate or --write")

    # Compare outline, pin names, directions, layers and shapes
    candidate = read(args.candidate)
    shapes = sum(len(pin[2]) for pin in reference[1].values())
    print(f"outline check: {args.candidate} against {args.reference} ({len(reference[1])} pins, {shapes} shapes)")
    faults = compare(reference, candidate, args.limit)
    if faults:
        print(f"outline check: FAIL, {len(faults)} difference{'' if len(faults) == 1 else 's'}")
        return 1
    die = reference[0]
    print("outline check: PASS, die {:.2f} x {:.2f} um and every pin shape equal".format(
        (die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000))
    return 0


if __name__ == "__main__":
    sys.exit(main())
