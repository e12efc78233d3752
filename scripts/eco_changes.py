#!/usr/bin/env python3
# Functional ECO patch from two synthesized netlists
import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

PATTERN_BITS = 1024
PATTERN_ROUNDS = 16
SMALL_CONE_LEAVES = 12


# Read a structural netlist of one flat module
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module"):text.index("endmodule")]
    statements = split_statements(body)
    ports = {}
    vectors = {}
    instances = {}
    assigns = []
    for statement in statements[1:]:
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = words[1].strip()
            width = None
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if match:
                width = (int(match.group(1)), int(match.group(2)))
                rest = match.group(3)
            for name in split_names(rest):
                if width:
                    vectors[name] = width
                if keyword != "wire":
                    ports[name] = keyword
        elif keyword == "assign":
            left, right = words[1].split("=", 1)
            assigns.append((expand(left.strip(), vectors), expand(right.strip(), vectors)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco changes: unread statement in {path}: {statement[:80]}")
            master = match.group(1)
            name = unescape(match.group(2))
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                bits = expand(expression.strip(), vectors)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            instances[name] = (master, pins)
    bit_ports = {}
    for name, direction in ports.items():
        if name in vectors:
            high, low = vectors[name]
            for index in range(min(high, low), max(high, low) + 1):
                bit_ports[f"{name}[{index}]"] = direction
        else:
            bit_ports[name] = direction
    return bit_ports, instances, assigns


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    return statements


def split_names(text):
    names = []
    for item in re.findall(r"\\\S+|[^\s,]+", text):
        names.append(unescape(item))
    return names


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def expand(expression, vectors):
    expression = expression.strip()
    if expression == "":
        return [None]
    if expression.startswith("{"):
        inner = expression[1:-1]
        bits = []
        for item in re.findall(r"\\\S+\s|[^\s,]+", inner):
            bits.extend(expand(item, vectors))
        return bits
    match = re.match(r"(\d+)'([bh])([0-9a-fA-FxX]+)$", expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(3), 2 if match.group(2) == "b" else 16)
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
    name = unescape(expression)
    if name in vectors and not expression.startswith("\\"):
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


# Read pin directions and output functions from Liberty, and pin directions of macros from LEF
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            cells[cell] = {"inputs": [], "outputs": {}, "sequential": False}
            continue
        if cell is None:
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            if match.group(1) == "input":
                cells[cell]["inputs"].append(pin)
            else:
                cells[cell]["outputs"][pin] = None
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and pin and pin in cells[cell]["outputs"]:
            cells[cell]["outputs"][pin] = match.group(1)
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
            cells[cell]["sequential"] = True
    return cells


def read_lef_macros(paths, cells):
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"inputs": [], "outputs": {}, "sequential": True}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                if words[1] == "INPUT":
                    cells[macro]["inputs"].append(pin)
                else:
                    cells[macro]["outputs"][pin] = None
            elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                if pin in cells[macro]["inputs"]:
                    cells[macro]["inputs"].remove(pin)
                cells[macro]["outputs"].pop(pin, None)
                pin = None


# Base name of an instance, without the synthesis suffix that tells the register's kind
def base_name(name):
    return name.split("$", 1)[0]


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances, assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.sequential = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                raise SystemExit(f"eco changes: no view of {master} ({name})")
            view = cells[master]
            if view["sequential"]:
                self.sequential[base_name(name)] = name
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in view["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.alias = {}
        for left, right in assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.signatures = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 1000:
            net = self.alias[net]
            seen += 1
        return net

    # The leaf that a net is, or None for a gate's output
    def leaf(self, net):
        net = self.resolve(net)
        if net is None:
            return "open"
        if net.startswith("1'b"):
            return "const:" + net[3]
        if net in self.driver:
            name, pin = self.driver[net]
            master, _ = self.instances[name]
            view = self.cells[master]
            function = view["outputs"].get(pin)
            if view["sequential"]:
                return f"seq:{base_name(name)}:{pin}"
            if function in ("0", "1"):
                return "const:" + function
            return None
        if self.ports.get(net) == "input":
            return "port:" + net
        return "undriven:" + net

    # Signature of a net's cone: buffers pass through, gates count by function and pin
    def signature(self, net):
        net = self.resolve(net)
        if net in self.signatures:
            return self.signatures[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = leaf
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            function = self.cells[master]["outputs"][pin]
            if function == "A" and "A" in pins:
                result = self.signature(pins["A"])
            else:
                inputs = tuple((input_pin, self.signature(pins.get(input_pin)))
                               for input_pin in sorted(self.cells[master]["inputs"]))
                result = hash((function, inputs))
        self.signatures[net] = result
        return result

    # Value of a net's cone under the given leaf values
    def evaluate(self, net, leaves, values, mask):
        net = self.resolve(net)
        if net in values:
            return values[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf.startswith("const:"):
                result = mask if leaf.endswith("1") else 0
            else:
                result = leaves(leaf)
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            function = self.cells[master]["outputs"][pin]
            scope = {input_pin: self.evaluate(pins.get(input_pin), leaves, values, mask)
                     for input_pin in self.cells[master]["inputs"]}
            result = eval(compile_function(function), {}, scope) & mask
        values[net] = result
        return result

    # Compare points: every input of a sequential cell or macro, and every output port
    def compare_points(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            view = self.cells[master]
            if not view["sequential"]:
                continue
            for pin in view["inputs"]:
                points[(base_name(name), pin)] = pins.get(pin)
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


FUNCTIONS = {}


def compile_function(function):
    if function not in FUNCTIONS:
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        FUNCTIONS[function] = compile(text, function, "eval")
    return FUNCTIONS[function]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed release database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="yosys-abc", help="ABC command for the SAT sweep")
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    read_lef_macros(args.lef, cells)
    print(f"eco changes: reading {args.release}")
    old = Design(args.release, cells)
    print(f"eco changes: reading {args.patched}")
    new = Design(args.patched, cells)
    print(f"eco changes: reading {args.routed}")
    routed_ports, routed, _ = read_netlist(args.routed)
    routed_by_base = {base_name(name): name for name, (master, _) in routed.items() if cells.get(master, {}).get("sequential")}

    old_points = old.compare_points()
    new_points = new.compare_points()
    old_registers = set(old.sequential)
    new_registers = set(new.sequential)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    for register in old_registers & new_registers:
        if register not in routed_by_base:
            raise SystemExit(f"eco changes: {register} is not in the routed database")

    # Decide each common point by structure, then by random patterns
    rng = random.Random(args.seed)
    mask = (1 << PATTERN_BITS) - 1
    leaf_values = {}

    def leaves(leaf):
        if leaf not in leaf_values:
            leaf_values[leaf] = [rng.getrandbits(PATTERN_BITS) for _ in range(PATTERN_ROUNDS)]
        return leaf_values[leaf][round_index[0]]

    round_index = [0]
    unchanged = []
    changed = {}
    undecided = []
    candidates = []
    for point in sorted(set(old_points) & set(new_points)):
        if old.signature(old_points[point]) == new.signature(new_points[point]):
            unchanged.append(point)
        else:
            candidates.append(point)
    for round_number in range(PATTERN_ROUNDS):
        round_index[0] = round_number
        old_values = {}
        new_values = {}
        for point in candidates:
            if point in changed:
                continue
            old_value = old.evaluate(old_points[point], leaves, old_values, mask)
            new_value = new.evaluate(new_points[point], leaves, new_values, mask)
            difference = old_value ^ new_value
            if difference:
                bit = (difference & -difference).bit_length() - 1
                changed[point] = witness(old, new, old_points[point], new_points[point], leaves, bit)
    undecided = [point for point in candidates if point not in changed]

    # Settle the rest by proof
    proved, solved = prove_points(old, new, old_points, new_points, undecided, args.solver, args.work,
                                   sorted(changed))
    changed.update(solved)
    unchanged.extend(proved)
    undecided = [point for point in undecided if point not in changed and point not in proved]

    # Points that only the patched netlist has belong to added registers
    for point in sorted(set(new_points) - set(old_points)):
        if point[0] not in added:
            raise SystemExit(f"eco changes: compare point {point} is new but its cell is not")

    rewire = sorted(changed) + undecided
    write_patch(args.patch, old, new, new_points, rewire, added, removed, routed, routed_by_base, routed_ports,
                Design(args.routed, cells))
    write_report(args.report, args, old_points, new_points, unchanged, proved, changed, undecided, added, removed)
    print(f"eco changes: {len(unchanged)} points unchanged ({len(proved)} of them by every vector), {len(changed)} changed, {len(undecided)} undecided, "
          f"{len(added)} registers added, {len(removed)} removed")


# Prove points equal by SAT sweeping of one miter, an output a point
# Small cones are settled first by every vector of their leaves. The miter then goes to ABC's fraig,
# which merges only what it proves, so an output left at constant 0 is a proof and any other is not.
def prove_points(old, new, old_points, new_points, points, solver, work, controls):
    proved = []
    solved = {}
    hard = []
    for point in points:
        support = set()
        collect_support(old, old_points[point], support, set())
        collect_support(new, new_points[point], support, set())
        if len(support) > SMALL_CONE_LEAVES:
            hard.append(point)
            continue
        order = sorted(support)
        width = 1 << len(order)
        full = (1 << width) - 1
        columns = {leaf: truth_column(index, width) for index, leaf in enumerate(order)}
        difference = (old.evaluate(old_points[point], columns.__getitem__, {}, full)
                      ^ new.evaluate(new_points[point], columns.__getitem__, {}, full))
        if difference:
            vector = (difference & -difference).bit_length() - 1
            solved[point] = {leaf: (vector >> index) & 1 for index, leaf in enumerate(order)}
        else:
            proved.append(point)
    if not hard:
        return proved, solved
    os.makedirs(work, exist_ok=True)
    lines = []
    declared = set()
    leaves = set()
    for design, prefix, table in ((old, "o", old_points), (new, "n", new_points)):
        for point in hard:
            blif_cone(design, prefix, table[point], lines, declared, leaves)
    # Points with a witness go in too, as a control that the sweep proves nothing false
    for point in controls:
        blif_cone(old, "o", old_points[point], lines, declared, leaves)
        blif_cone(new, "n", new_points[point], lines, declared, leaves)
    outputs = []
    for index, point in enumerate(hard + list(controls)):
        left = blif_net(old, "o", old_points[point])
        right = blif_net(new, "n", new_points[point])
        lines.append(f".names {left} {right} point{index}\n10 1\n01 1")
        outputs.append(f"point{index}")
    miter = os.path.join(work, "miter.blif")
    swept = os.path.join(work, "swept.blif")
    with open(miter, "w") as out:
        out.write(".model miter\n.inputs " + " ".join(blif_name("l", leaf) for leaf in sorted(leaves)) + "\n")
        out.write(".outputs " + " ".join(outputs) + "\n")
        out.write(".names const0\n.names const1\n1\n")
        out.write("\n".join(lines) + "\n.end\n")
    print(f"eco changes: sweeping {len(hard)} points with {solver}")
    command = f"read_blif {miter}; strash; fraig -C 100000; write_blif {swept}"
    result = subprocess.run([solver, "-c", command], capture_output=True, text=True)
    with open(os.path.join(work, "sweep.log"), "w") as out:
        out.write(command + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(swept):
        print(f"eco changes: the sweep failed (exit {result.returncode}); {len(hard)} points stay undecided")
        return proved, solved
    zero = constant_outputs(swept)
    for index, point in enumerate(controls, len(hard)):
        if f"point{index}" in zero:
            raise SystemExit(f"eco changes: the sweep proved {point}, which has a witness, unchanged")
    for index, point in enumerate(hard):
        if f"point{index}" in zero:
            proved.append(point)
    return proved, solved


# Outputs of a swept BLIF that are constant 0
def constant_outputs(path):
    text = open(path).read().replace("\\\n", " ")
    zero = set()
    blocks = re.split(r"\n(?=\.)", text)
    for block in blocks:
        words = block.splitlines()[0].split() if block.strip() else []
        if words and words[0] == ".names" and len(words) == 2:
            rows = [line.strip() for line in block.splitlines()[1:] if line.strip()]
            if not rows or rows == ["0"]:
                zero.add(words[1])
    return zero


def truth_column(index, width):
    column = 0
    for vector in range(width):
        if (vector >> index) & 1:
            column |= 1 << vector
    return column


def blif_name(prefix, name):
    return prefix + ":" + re.sub(r"[\s#=\\]", "_", name)


def blif_net(design, prefix, net):
    net = design.resolve(net)
    leaf = design.leaf(net)
    if leaf is not None:
        if leaf.startswith("const:"):
            return "const" + leaf[-1]
        return blif_name("l", leaf)
    return blif_name(prefix, net)


def blif_cone(design, prefix, net, lines, declared, leaves):
    stack = [design.resolve(net)]
    while stack:
        net = stack.pop()
        key = (prefix, net)
        if key in declared:
            continue
        leaf = design.leaf(net)
        if leaf is not None:
            declared.add(key)
            if not leaf.startswith("const:"):
                leaves.add(leaf)
            continue
        name, pin = design.driver[net]
        master, pins = design.instances[name]
        order = design.cells[master]["inputs"]
        inputs = [design.resolve(pins.get(input_pin)) for input_pin in order]
        pending = [item for item in inputs if (prefix, item) not in declared]
        if pending:
            stack.append(net)
            stack.extend(pending)
            continue
        declared.add(key)
        function = compile_function(design.cells[master]["outputs"][pin])
        rows = []
        for vector in range(1 << len(order)):
            scope = {input_pin: (vector >> index) & 1 for index, input_pin in enumerate(order)}
            if eval(function, {}, scope) & 1:
                rows.append("".join(str((vector >> index) & 1) for index in range(len(order))) + " 1")
        names = " ".join(blif_net(design, prefix, item) for item in inputs)
        lines.append(f".names {names} {blif_name(prefix, net)}\n" + "\n".join(rows))


# Equal functions of two small cones, by every vector of their leaves
def same_function(old, old_net, new, new_net, cache={}):
    key = (old.resolve(old_net), new.resolve(new_net))
    if key not in cache:
        if old.signature(old_net) == new.signature(new_net):
            cache[key] = True
        else:
            support = set()
            collect_support(old, old_net, support, set())
            collect_support(new, new_net, support, set())
            if len(support) > 12:
                cache[key] = False
            else:
                order = sorted(support)
                width = 1 << len(order)
                full = (1 << width) - 1
                columns = {}
                for index, leaf in enumerate(order):
                    column = 0
                    for vector in range(width):
                        if (vector >> index) & 1:
                            column |= 1 << vector
                    columns[leaf] = column
                cache[key] = (old.evaluate(old_net, columns.__getitem__, {}, full)
                              == new.evaluate(new_net, columns.__getitem__, {}, full))
    return cache[key]


def smt_name(prefix, name):
    return "|" + prefix + ":" + name.replace("|", "_").replace("\\", "_") + "|"


def smt_net(design, prefix, net):
    net = design.resolve(net)
    leaf = design.leaf(net)
    if leaf is not None:
        if leaf.startswith("const:"):
            return "true" if leaf.endswith("1") else "false"
        return smt_name("l", leaf)
    return smt_name(prefix, net)


def define_cone(design, prefix, net, lines, declared, leaves):
    stack = [design.resolve(net)]
    while stack:
        net = stack.pop()
        key = (prefix, net)
        if key in declared:
            continue
        leaf = design.leaf(net)
        if leaf is not None:
            declared.add(key)
            if not leaf.startswith("const:"):
                leaves.add(leaf)
            continue
        name, pin = design.driver[net]
        master, pins = design.instances[name]
        inputs = {input_pin: design.resolve(pins.get(input_pin)) for input_pin in design.cells[master]["inputs"]}
        pending = [item for item in inputs.values() if (prefix, item) not in declared]
        if pending:
            stack.append(net)
            stack.extend(pending)
            continue
        declared.add(key)
        expression = smt_function(design.cells[master]["outputs"][pin],
                                  {input_pin: smt_net(design, prefix, item) for input_pin, item in inputs.items()})
        lines.append(f"(define-fun {smt_name(prefix, net)} () Bool {expression})")


# Liberty function to SMT-LIB: ! binds first, then *, then ^, then +
def smt_function(function, operands):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(xor " + " ".join(terms) + ")"

    def product():
        terms = [unary()]
        while peek() == "*":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def unary():
        token = take()
        if token == "!":
            return "(not " + unary() + ")"
        if token == "(":
            inner = either()
            take()
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return operands[token]

    return either()


# The leaf values of one pattern that tells the two cones apart
def witness(old, new, old_net, new_net, leaves, bit):
    support = set()
    collect_support(old, old_net, support, set())
    collect_support(new, new_net, support, set())
    values = {leaf: (leaves(leaf) >> bit) & 1 for leaf in sorted(support)}
    return values


def collect_support(design, net, support, seen):
    net = design.resolve(net)
    if net in seen:
        return
    seen.add(net)
    leaf = design.leaf(net)
    if leaf is not None:
        if not leaf.startswith("const:"):
            support.add(leaf)
        return
    name, pin = design.driver[net]
    master, pins = design.instances[name]
    for input_pin in design.cells[master]["inputs"]:
        collect_support(design, pins.get(input_pin), support, seen)


# Write the patch as Tcl lists for the layout script
# References: {net NAME} a new net, {pin INST PIN} the net on a routed cell's output, {port NAME},
# {const 0|1}.
def write_patch(path, old, new, new_points, rewire, added, removed, routed, routed_by_base, routed_ports, routed_design):
    # Gates of the routed database, by the function of their output
    # The routed netlist is read itself, since the release's repairs reuse names for other logic, and a
    # gate is taken only where its cone there is the same gates on the same leaves; buffers count last.
    old_by_signature = {}
    for net, (name, pin) in sorted(routed_design.driver.items(), key=lambda item: item[1][0]):
        master, _ = routed_design.instances[name]
        if routed_design.cells[master]["sequential"]:
            continue
        signature = routed_design.signature(net)
        if not isinstance(signature, int):
            continue
        buffer = routed_design.cells[master]["outputs"][pin] == "A"
        if signature not in old_by_signature or (old_by_signature[signature][2] and not buffer):
            old_by_signature[signature] = (name, pin, buffer)

    cells_out = []
    pins_out = []
    resolved = {}
    counter = [0]

    def reference(net):
        net = new.resolve(net)
        if net in resolved:
            return resolved[net]
        leaf = new.leaf(net)
        if leaf is not None:
            kind = leaf.split(":")[0]
            if kind == "const":
                result = ["const", leaf[-1]]
            elif kind == "port":
                result = ["port", leaf[6:]]
            elif kind == "seq":
                _, register, pin = leaf.split(":")
                if register in routed_by_base:
                    result = ["pin", routed_by_base[register], pin]
                else:
                    result = ["pin", new.sequential[register], pin]
            else:
                raise SystemExit(f"eco changes: {net} in a changed cone is {leaf}")
            resolved[net] = result
            return result
        signature = new.signature(net)
        if isinstance(signature, str):
            result = reference_of_leaf(signature)
            resolved[net] = result
            return result
        if signature in old_by_signature:
            name, pin, _ = old_by_signature[signature]
            result = ["pin", name, pin]
            resolved[net] = result
            return result
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        counter[0] += 1
        cell = f"eco_{counter[0]}"
        result = ["net", f"eco_net_{counter[0]}"]
        resolved[net] = result
        cells_out.append((cell, master))
        pins_out.append((cell, pin, result))
        for input_pin in new.cells[master]["inputs"]:
            pins_out.append((cell, input_pin, reference(pins.get(input_pin))))
        return result

    def reference_of_leaf(leaf):
        kind = leaf.split(":")[0]
        if kind == "const":
            return ["const", leaf[-1]]
        if kind == "port":
            return ["port", leaf[6:]]
        if kind == "seq":
            _, register, pin = leaf.split(":")
            return ["pin", routed_by_base.get(register, new.sequential.get(register)), pin]
        raise SystemExit(f"eco changes: a changed cone reaches {leaf}")

    # New registers keep their patched names; their clock and reset come from a neighbour's nets
    registers_out = []
    siblings_out = []
    for register in added:
        name = new.sequential[register]
        master, pins = new.instances[name]
        registers_out.append((name, master))
        for pin in new.cells[master]["inputs"]:
            net = pins.get(pin)
            if pin in ("CLK", "RESET_B", "SET_B"):
                like = sorted(routed_by_base[other] for other, other_name in old.sequential.items()
                              if other in routed_by_base and pin in old.instances[other_name][1]
                              and same_function(old, old.instances[other_name][1][pin], new, net))
                if not like:
                    raise SystemExit(f"eco changes: no release register shares {name}/{pin}")
                siblings_out.append((name, pin, like))
            else:
                pins_out.append((name, pin, reference(net)))

    # Changed points take the patched cones
    outputs_out = []
    for point in rewire:
        owner, pin = point
        net = new_points[point]
        if owner == "port":
            outputs_out.append((pin, reference(net)))
        else:
            pins_out.append((routed_by_base[owner], pin, reference(net)))

    with open(path, "w") as out:
        out.write("# ECO patch, written by scripts/eco_changes.py\n")
        out.write("set eco_removed {\n" + "".join(f"    {tcl_word(routed_by_base[name])}\n" for name in removed) + "}\n")
        out.write("set eco_registers {\n" + "".join(f"    {{{tcl_word(name)} {master}}}\n" for name, master in registers_out) + "}\n")
        out.write("set eco_cells {\n" + "".join(f"    {{{name} {master}}}\n" for name, master in cells_out) + "}\n")
        out.write("set eco_pins {\n" + "".join(f"    {{{tcl_word(inst)} {pin} {tcl_list(ref)}}}\n" for inst, pin, ref in pins_out) + "}\n")
        out.write("set eco_outputs {\n" + "".join(f"    {{{tcl_word(port)} {tcl_list(ref)}}}\n" for port, ref in outputs_out) + "}\n")
        out.write("set eco_siblings {\n" + "".join(f"    {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(item) for item in like)}}}}}\n"
                                                    for name, pin, like in siblings_out) + "}\n")


def tcl_word(text):
    return "{" + text + "}"


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def write_report(path, args, old_points, new_points, unchanged, proved, changed, undecided, added, removed):
    by_owner = defaultdict(list)
    for owner, pin in list(changed) + undecided:
        by_owner[owner].append(pin)
    with open(path, "w") as out:
        out.write("Changed registers of the partition ECO\n\n")
        out.write(f"release netlist: {args.release}\npatched netlist: {args.patched}\n\n")
        out.write("Method: every input pin of a register, latch, clock gate or macro, and every output port, is a\n"
                  "compare point; its cone ends at ports, constants and such cells' outputs, matched by instance name\n"
                  "without the synthesis suffix. Equal cones (same functions on the same leaves, buffers passed) are\n"
                  f"unchanged. The others are simulated on {PATTERN_ROUNDS * PATTERN_BITS} random leaf vectors; a differing\n"
                  "vector is the witness of a change. A point with neither result is undecided and is patched.\n\n")
        out.write(f"compare points: release {len(old_points)}, patched {len(new_points)}\n")
        out.write(f"unchanged by structure: {len(unchanged) - len(proved)}\n"
                  f"unchanged by proof (every vector, or SAT sweeping): {len(proved)}\n"
                  f"changed with a witness: {len(changed)}\n"
                  f"undecided, patched: {len(undecided)}\nregisters added: {len(added)}\nregisters removed: {len(removed)}\n\n")
        out.write("changed points\n")
        for point in sorted(changed):
            owner, pin = point
            values = changed[point]
            shown = ", ".join(f"{leaf}={value}" for leaf, value in list(values.items())[:12])
            more = f" and {len(values) - 12} more" if len(values) > 12 else ""
            out.write(f"  {owner}/{pin}  witness: {shown}{more}\n")
        out.write("undecided points\n")
        for owner, pin in undecided:
            out.write(f"  {owner}/{pin}\n")
        out.write("registers added\n")
        for name in added:
            out.write(f"  {name}\n")
        out.write("registers removed\n")
        for name in removed:
            out.write(f"  {name}\n")
        out.write("changed registers (changed, added or removed)\n")
        names = sorted(set(owner for owner in by_owner if owner != "port") | set(added) | set(removed))
        for name in names:
            out.write(f"  {name}\n")


if __name__ == "__main__":
    main()
