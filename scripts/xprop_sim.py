#!/usr/bin/env python3
# Four-state reset simulation of a final netlist
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CONTROL_OUTPUTS = {
    "moraine": ["res_valid", "res_last", "pblank", "tdo", "rng_out_valid"],
    "rfi_band": ["pblank", "rei_valid", "rpt_valid", "cfg_ack", "bist_done"],
}
CLOCK_PERIODS = {"clk": 8.68, "rng_clk": 40.0, "tck": 50.0}
RESETS = ("rst_n", "rng_rst_n", "trst_n")
RESET_NS = 200.0
MACRO_PATTERN = "RM_IHPSG13_*_bm_bist.v"


def fail(text):
    print(f"xprop: FAIL: {text}")
    sys.exit(1)


def module_ports(path, top):
    """Direction and width of each port of the named module."""
    text = Path(path).read_text()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        fail(f"{path} holds no module {top}")
    header_end = text.index(");", start.end())
    body_end = re.compile(r"^\s*(wire\b|assign\b|endmodule\b|\S+\s+\S+\s*\()", re.M).search(text, header_end)
    body = text[header_end:body_end.start() if body_end else len(text)]
    ports = {}
    for declared in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in declared.group(5).split(","):
            width = None
            if declared.group(2):
                width = (int(declared.group(3)), int(declared.group(4)))
            ports[name.strip()] = (declared.group(1), width)
    return ports


def write_stubs(folder, macro_models, netlists):
    """Black-box SRAMs whose outputs stay unknown."""
    used = set()
    for path in netlists:
        used.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(path).read_text(), re.M))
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
                        body.append(f"  assign {pin} = 'x;")
            lines.append(f"module {match.group(1)} ({', '.join(ports)});")
            lines.extend(body)
            lines.append("endmodule")
            used.discard(match.group(1))
    if used:
        fail(f"no model of {', '.join(sorted(used))} to stub")
    path = folder / "sram_stubs.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def write_bench(folder, top, ports, outputs, cycles):
    """Testbench that resets from X, then watches the control outputs on every core cycle."""
    lines = ["// Reset testbench from an unknown start", "`timescale 1ns/10ps", "module xprop_tb;"]
    for port, (direction, width) in ports.items():
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {declared}{port};")
    lines.append(f"  {top} dut ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("  integer cycle, unknown;")
    for clock, period in CLOCK_PERIODS.items():
        if clock in ports:
            lines.append(f"  initial {clock} = 1'b0;")
            lines.append(f"  always #{period / 2:.2f} {clock} = ~{clock};")
    watched = " | ".join(f"(^{name} === 1'bx)" for name in outputs)
    lines.append("  initial begin")
    lines.append("    unknown = 0;")
    for port, (direction, width) in ports.items():
        if direction == "input" and port not in CLOCK_PERIODS:
            lines.append(f"    {port} = '0;")
    lines.append(f"    #{RESET_NS:.1f};")
    lines.append("    $display(\"resets held for %0d ns\", $time);")
    for name in outputs:
        lines.append(f"    $display(\"at reset release: {name} = %b\", {name});")
    for reset in RESETS:
        if reset in ports:
            lines.append(f"    {reset} = 1'b1;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    lines.append(f"      if ({watched}) begin")
    lines.append("        if (unknown < 10)")
    values = ", ".join(outputs)
    formats = " ".join(f"{name}=%b" for name in outputs)
    lines.append(f"          $display(\"cycle %0d after reset: unknown control output: {formats}\", cycle, {values});")
    lines.append("        unknown = unknown + 1;")
    lines.append("      end")
    lines.append(f"      if (cycle % 100 == 0) $display(\"cycle %0d after reset: {formats}\", cycle, {values});")
    lines.append("    end")
    lines.append(f"    $display(\"checked {len(outputs)} control outputs over %0d cycles, %0d cycles with an unknown\","
                 " cycle, unknown);")
    lines.append("    if (unknown == 0) $display(\"XPROP PASS\");")
    lines.append("    else $error(\"XPROP FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = folder / "xprop_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition below the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR"),
                        help="netlist simulation command that takes a file list and the top (SIMULATOR)")
    args = parser.parse_args()
    if not args.simulator:
        fail("no simulator command: set SIMULATOR or give --simulator")

    # Read the ports
    for path in [args.netlist] + args.partition:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    if args.top not in CONTROL_OUTPUTS:
        fail(f"no control outputs are listed for {args.top}")
    ports = module_ports(args.netlist, args.top)
    outputs = CONTROL_OUTPUTS[args.top]
    absent = [name for name in outputs + ["clk", "rst_n"] if name not in ports]
    if absent:
        fail(f"{args.top} has no port {', '.join(absent)}")
    print(f"xprop: {args.top} from {args.netlist}, watching {', '.join(outputs)}")

    # Build and run the testbench
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    cell_models = [pdk / "sg13g2_stdcell/verilog/sg13g2_udp.v", pdk / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stubs = write_stubs(work, sorted(pdk.glob(f"sg13g2_sram/verilog/{MACRO_PATTERN}")),
                        [args.netlist] + args.partition)
    bench = write_bench(work, args.top, ports, outputs, args.cycles)
    files = work / "files.f"
    files.write_text("\n".join([str(bench), str(stubs), args.netlist] + args.partition
                               + ["-v " + str(path) for path in cell_models]) + "\n")
    command = shlex.split(args.simulator) + [str(files), "xprop_tb", "1", "1"]
    print("xprop: " + " ".join(command))
    log = work / "sim.log"
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            print("  " + line.rstrip())
        process.wait()
    if process.returncode != 0 or "XPROP PASS" not in log.read_text():
        fail(f"a control output was unknown after reset, or the simulation failed (exit {process.returncode});"
             f" see {log}")
    print(f"xprop: PASS, no control output of {args.top} unknown in {args.cycles} cycles after a {RESET_NS:g} ns reset")


if __name__ == "__main__":
    main()
