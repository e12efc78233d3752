#!/usr/bin/env python3
# Scan shift simulation of a final netlist
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
INVERTING = re.compile(r"^sg13g2_inv_")
BUFFERING = re.compile(r"^sg13g2_(buf|dlygate)")
MACRO = re.compile(r"^RM_IHPSG13_")


def fail(text):
    print(f"scan shift: FAIL: {text}")
    sys.exit(1)


def bits_of(expression, widths):
    """Net names of a port expression, most significant bit first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts, depth, word = [], 0, ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(word)
                word = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            word += char
        parts.append(word)
        return [bit for part in parts for bit in bits_of(part, widths)]
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        return ["1'b?"] * width
    if expression.startswith("\\"):
        return [expression.split()[0]]
    ranged = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
    if ranged:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{i}]" for i in range(high, low + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{i}]" for i in range(high, low + step, step)]
    return [expression.replace(" ", "")]


def parse_netlist(path):
    """Modules of a flat gate netlist: ports, vector widths, instances and assigns."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        module = {"ports": {}, "widths": {}, "instances": [], "assigns": []}
        statements = body.split(";")
        for statement in statements:
            statement = statement.strip()
            declared = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declared:
                for net in declared.group(5).split(","):
                    net = net.strip()
                    if declared.group(2):
                        module["widths"][net] = (int(declared.group(3)), int(declared.group(4)))
                    if declared.group(1) != "wire":
                        module["ports"][net] = declared.group(1)
                continue
            assigned = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assigned:
                module["assigns"].append((assigned.group(1), assigned.group(2)))
                continue
            placed = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if placed:
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", placed.group(3)):
                    pins[pin.group(1)] = pin.group(2)
                module["instances"].append((placed.group(1), placed.group(2), pins))
        modules[name] = module
    return modules


class Graph:
    """Loads and drivers of each net of one module, with assigns merged."""

    def __init__(self, module, masters):
        self.module = module
        self.alias = {}
        for left, right in module["assigns"]:
            for a, b in zip(bits_of(left, module["widths"]), bits_of(right, module["widths"])):
                self.alias[self.find(a)] = self.find(b)
        self.loads = {}
        self.drivers = {}
        for master, name, pins in module["instances"]:
            directions = masters.get(master, {})
            for pin, expression in pins.items():
                nets = bits_of(expression, module["widths"])
                width = len(nets)
                for index, net in enumerate(nets):
                    entry = (master, name, pin, width - 1 - index)
                    net = self.find(net)
                    if directions.get(pin, "input") == "output":
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)
        self.pins = {(name, pin): bits_of(expression, module["widths"])
                     for master, name, pins in module["instances"] for pin, expression in pins.items()}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def pin_net(self, instance, pin, bit=0):
        nets = self.pins.get((instance, pin))
        if not nets:
            return None
        return self.find(nets[len(nets) - 1 - bit])


def cell_directions(cell_models, macro_models, partitions):
    """Pin directions of every cell, macro and partition by name."""
    masters = {}
    for path in list(cell_models) + list(macro_models):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            directions = {}
            for declared in re.finditer(r"\b(input|output)\b\s*(\[[^\]]*\])?\s*([^;]+);", match.group(3)):
                for pin in declared.group(3).split(","):
                    directions[pin.strip()] = declared.group(1)
            masters[match.group(1)] = directions
    for name, module in partitions.items():
        masters[name] = dict(module["ports"])
    return masters


def trace_chain(graph, start, end_port, partition_lengths, partition_names):
    """Follow a chain from a net to the named output port; return flops and inversions."""
    net, flops, inverted, steps = start, 0, False, 0
    end_net = graph.find(end_port)
    while True:
        steps += 1
        if steps > 100000:
            return None, f"no end after {steps} steps"
        if net == end_net:
            return (flops, inverted), None
        frontier = [(net, inverted, 0)]
        found = []
        seen = set()
        while frontier:
            here, polarity, depth = frontier.pop()
            if here in seen or depth > 12:
                continue
            seen.add(here)
            if here == end_net and depth > 0:
                found.append(("end", None, polarity))
                continue
            for master, name, pin, bit in graph.loads.get(here, []):
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", name, polarity))
                elif master in partition_names and pin == "scan_in":
                    found.append(("partition", (master, name, bit), polarity))
                elif BUFFERING.match(master) and pin == "A":
                    frontier.append((graph.pin_net(name, "X"), polarity, depth + 1))
                elif INVERTING.match(master) and pin == "A":
                    frontier.append((graph.pin_net(name, "Y"), not polarity, depth + 1))
        if len(found) != 1:
            what = ", ".join(f"{kind} {where}" for kind, where, _ in found) or "nothing"
            return None, f"after {flops} flops, net {net} leads to {what}"
        kind, where, inverted = found[0]
        if kind == "end":
            return (flops, inverted), None
        if kind == "flop":
            flops += 1
            net = graph.pin_net(where, "Q")
            if net is None:
                return None, f"flop {where} has no Q net"
        else:
            master, name, bit = where
            flops += partition_lengths[master][bit]
            net = graph.pin_net(name, "scan_out", bit)
            if net is None:
                return None, f"partition {name} has no scan_out[{bit}] net"


def trace_all(modules, top, masters):
    """Chain lengths of the top and of every partition below it."""
    partition_names = [name for name in modules if name != top]
    lengths = {}
    for name in partition_names + [top]:
        module = modules[name]
        graph = Graph(module, masters)
        if "scan_in" not in module["widths"]:
            fail(f"{name} has no scan_in bus")
        high, low = module["widths"]["scan_in"]
        chains = []
        for i in range(low, high + 1):
            result, problem = trace_chain(graph, graph.find(f"scan_in[{i}]"), f"scan_out[{i}]",
                                          lengths, partition_names)
            if problem:
                print(f"scan shift: {name} chain {i} is broken: {problem}")
                chains.append(None)
                continue
            flops, inverted = result
            print(f"scan shift: {name} chain {i} traced, {flops} flops{', inverted' if inverted else ''}")
            chains.append(flops)
        lengths[name] = chains
    return lengths


def chain_report(log):
    """Chain lengths that the flow's stitching step printed."""
    found = {}
    for match in re.finditer(r"chain (\d+) on (\S+) \((\w+)\) holds (\d+) flops", Path(log).read_text()):
        found[int(match.group(1))] = (int(match.group(4)), match.group(2))
    return found


def write_stubs(folder, macro_models, used):
    """Black-box SRAMs whose outputs stay low."""
    lines = ["// Stubs of the SRAM macros", "`timescale 1ns/10ps"]
    for path in macro_models:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            if match.group(1) not in used:
                continue
            ports, body = [], []
            for declared in re.finditer(r"\b(input|output)\b\s*(\[[^\]]*\])?\s*([^;]+);", match.group(3)):
                for pin in declared.group(3).split(","):
                    pin = pin.strip()
                    ports.append(pin)
                    body.append(f"  {declared.group(1)} {declared.group(2) or ''} {pin};")
                    if declared.group(1) == "output":
                        body.append(f"  assign {pin} = '0;")
            lines.append(f"module {match.group(1)} ({', '.join(ports)});")
            lines.extend(body)
            lines.append("endmodule")
    path = folder / "sram_stubs.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def write_bench(folder, top, module, lengths, seed):
    """Testbench that shifts one random pattern through every chain at once."""
    rng = random.Random(seed)
    high, low = module["widths"]["scan_in"]
    count = high - low + 1
    cycles = 2 * max(lengths) + 16
    patterns = [rng.getrandbits(cycles) for _ in range(count)]
    ports = module["ports"]
    lines = ["// Scan shift testbench", "`timescale 1ns/10ps", "module scan_tb;"]
    for port, direction in ports.items():
        width = module["widths"].get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {declared}{port};")
    lines.append(f"  {top} dut ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{count - 1}];")
    lines.append(f"  integer length [0:{count - 1}];")
    lines.append("  integer cycle, chain, mismatches, unknown, checked;")
    lines.append("  initial begin")
    for port, direction in ports.items():
        if direction == "input":
            lines.append(f"    {port} = '0;")
    for reset in ("rst_n", "rng_rst_n"):
        if reset in ports:
            lines.append(f"    {reset} = 1'b1;")
    lines.append("    scan_en = 1'b1;")
    lines.append("    test_mode = 1'b1;")
    for i in range(count):
        lines.append(f"    pattern[{i}] = {cycles}'h{patterns[i]:x};")
        lines.append(f"    length[{i}] = {lengths[i]};")
    lines.append("    mismatches = 0;")
    lines.append("    unknown = 0;")
    lines.append("    checked = 0;")
    clocks = [clock for clock in ("clk", "rng_clk") if clock in ports]
    for cycle_block in (
        "    #10;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      for (chain = 0; chain < {count}; chain = chain + 1)",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      #15;",
        f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "        if (cycle >= length[chain]) begin",
        "          checked = checked + 1;",
        "          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin",
        "            if (unknown < 8) $display(\"chain %0d cycle %0d: scan_out unknown\", chain, cycle);",
        "            unknown = unknown + 1;",
        "          end else if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin",
        "            if (mismatches < 8) $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle,",
        "                                         scan_out[chain], pattern[chain][cycle - length[chain]]);",
        "            mismatches = mismatches + 1;",
        "          end",
        "        end",
        "      end",
        f"      {' '.join(f'{clock} = 1;' for clock in clocks)}",
        "      #25;",
        f"      {' '.join(f'{clock} = 0;' for clock in clocks)}",
        "      #10;",
        "      if (cycle % 200 == 0) $display(\"shifted %0d of %0d cycles\", cycle, " + str(cycles) + ");",
        "    end",
        "    $display(\"compared %0d bits, %0d mismatches, %0d unknown\", checked, mismatches, unknown);",
        "    if (mismatches == 0 && unknown == 0) $display(\"SCAN SHIFT PASS\");",
        "    else $error(\"SCAN SHIFT FAIL\");",
        "    $finish;",
        "  end",
        "endmodule",
    ):
        lines.append(cycle_block)
    path = folder / "scan_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition below the top")
    parser.add_argument("--chain-log", action="append", default=[], help="stitching log of the top netlist's level")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR"),
                        help="netlist simulation command that takes a file list and the top (SIMULATOR)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted pattern")
    args = parser.parse_args()
    if not args.simulator:
        fail("no simulator command: set SIMULATOR or give --simulator")

    # Read the netlists
    for path in [args.netlist] + args.partition + args.chain_log:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    cell_models = [pdk / "sg13g2_stdcell/verilog/sg13g2_udp.v", pdk / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
    print(f"scan shift: reading {args.netlist}")
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        fail(f"{args.netlist} holds no module {args.top}")
    for path in args.partition:
        print(f"scan shift: reading {path}")
        modules.update(parse_netlist(path))
    used = {master for module in modules.values() for master, _, _ in module["instances"]}
    missing = {master for master in used if not master.startswith("sg13g2_") and master not in modules
               and not MACRO.match(master)}
    if missing:
        fail(f"no netlist for {', '.join(sorted(missing))}")
    macro_models = sorted(pdk.glob("sg13g2_sram/verilog/RM_IHPSG13_*_bm_bist.v"))
    masters = cell_directions(cell_models, macro_models, {k: v for k, v in modules.items() if k != args.top})

    # Trace every chain
    lengths = trace_all(modules, args.top, masters)
    broken = [(name, i) for name, chains in lengths.items() for i, length in enumerate(chains) if length is None]
    top_lengths = lengths[args.top]
    for log in args.chain_log:
        for index, (length, clock) in sorted(chain_report(log).items()):
            if index < len(top_lengths) and top_lengths[index] is not None:
                state = "agrees" if top_lengths[index] == length else "DISAGREES"
                print(f"scan shift: flow report {log} chain {index}: {length} flops on {clock}, {state}")
                if top_lengths[index] != length:
                    broken.append((args.top, index))

    # Fall back on the flow's lengths for a broken chain, so that the simulation shows the break too
    reported = {}
    for log in args.chain_log:
        reported.update(chain_report(log))
    for i, length in enumerate(top_lengths):
        if length is None:
            if i not in reported:
                fail(f"chain {i} of {args.top} is broken and no flow report gives its length")
            top_lengths[i] = reported[i][0]
            print(f"scan shift: simulating chain {i} at the flow's length, {top_lengths[i]} flops")

    # Build and run the testbench
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stubs = write_stubs(work, macro_models, used)
    bench = write_bench(work, args.top, modules[args.top], top_lengths, args.seed)
    files = work / "files.f"
    files.write_text("\n".join([str(bench), str(stubs), args.netlist] + args.partition
                               + ["-v " + str(path) for path in cell_models]) + "\n")
    command = shlex.split(args.simulator) + [str(files), "scan_tb", "1", "1"]
    print("scan shift: " + " ".join(command))
    log = work / "sim.log"
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            if not line.startswith("WARN"):
                print("  " + line.rstrip())
        process.wait()
    text = log.read_text()
    if process.returncode != 0 or "SCAN SHIFT PASS" not in text:
        fail(f"simulation did not pass (exit {process.returncode}); see {log}")
    if broken:
        fail(f"chains not traced or not matching the flow's report: {broken}")
    print(f"scan shift: PASS, {len(top_lengths)} chains of {args.top}, lengths {top_lengths}")


if __name__ == "__main__":
    main()
