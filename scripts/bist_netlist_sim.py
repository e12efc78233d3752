#!/usr/bin/env python3
# Memory BIST on the final netlists
import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Macros of one partition and of the top, in the order of their FAIL bits
PARTITION_MACROS = [
    ("S1 accumulator", "u_accumulator.u_s1_memory.u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist"),
    ("S2 accumulator", "u_accumulator.u_s2_memory.u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist"),
    ("V tile", "u_drain.u_tile_v.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    ("H tile", "u_drain.u_tile_h.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
]
TOP_MACROS = [
    ("long integration", "u_datapath.u_long_integration.u_memory.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    ("result buffer", "u_datapath.u_result_buffer.u_memory.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
]
BANDS = 4

MODEL_FILES = [
    "tb/sram_fault_pkg.sv",
    "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
    "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv",
    "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
]
PARTITION_BENCH = ["rtl/moraine_pkg.sv", "tb/rfi_band_monitors.sv", "tb/rfi_band_tb.sv"]
TOP_BENCH = [
    "rtl/moraine_pkg.sv",
    "model/moraine_model_pkg.sv",
    "tb/moraine_tb_pkg.sv",
    "tb/ring_if.sv",
    "tb/tap_if.sv",
    "tb/ring_driver_pkg.sv",
    "tb/tap_driver_pkg.sv",
    "tb/sample_source.sv",
    "tb/result_sink.sv",
    "tb/moraine_tb.sv",
]

FAULT_LINE = re.compile(r"sram model: stuck-at-0 fault in (.+?) \(FAIL bit (\d+)\)")
PARTITION_RESULT = re.compile(r"ns: (first run|restart|test mode): bist_done after (\d+) cycles, fail ([01xXzZ]{4})\s*$")
TOP_RESULT = re.compile(r"^\s*\d+: BIST_STATUS 0x([0-9a-fA-FxXzZ]+)\s*$")


def fail(text):
    print(f"bist: FAIL: {text}")
    sys.exit(1)


def plain_name(path):
    """Instance path without escapes or the spaces that end escaped names."""
    return ".".join(part.strip().lstrip("\\").strip() for part in path.split("."))


def macro_instances(netlist):
    """Macro instance names and masters of a netlist, and its partition instances."""
    text = Path(netlist).read_text()
    macros = {}
    for match in re.finditer(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        macros[plain_name(match.group(2))] = match.group(1)
    partitions = [plain_name(name) for name in re.findall(r"^\s*rfi_band\s+(\\\S+|\w+)\s*\(", text, re.M)]
    return macros, partitions


def expected_macros(level):
    """FAIL bit, macro name, instance path and master of every macro that a level's bench sees."""
    if level == "rfi_band":
        return [(bit, name, instance, master) for bit, (name, instance, master) in enumerate(PARTITION_MACROS)]
    table = []
    for band in range(BANDS):
        for index, (name, instance, master) in enumerate(PARTITION_MACROS):
            table.append((4 * band + index, f"band {band} {name}", f"u_band{band}.{instance}", master))
    for index, (name, instance, master) in enumerate(TOP_MACROS):
        table.append((4 * BANDS + index, name, instance, master))
    return table


def check_netlists(top_netlist, partition_netlist, levels):
    """Hold the macro instances of the netlists to the table of FAIL bits."""
    partition_macros, _ = macro_instances(partition_netlist)
    wanted = {instance: master for _, instance, master in PARTITION_MACROS}
    if partition_macros != wanted:
        fail(f"{partition_netlist} holds macros {sorted(partition_macros.items())}, expected {sorted(wanted.items())}")
    print(f"bist: {partition_netlist}: {len(partition_macros)} macros, as expected")
    if "moraine" not in levels:
        return
    top_macros, partitions = macro_instances(top_netlist)
    wanted = {instance: master for _, instance, master in TOP_MACROS}
    if top_macros != wanted:
        fail(f"{top_netlist} holds macros {sorted(top_macros.items())}, expected {sorted(wanted.items())}")
    bands = [f"u_band{band}" for band in range(BANDS)]
    if sorted(partitions) != bands:
        fail(f"{top_netlist} holds partitions {partitions}, expected {bands}")
    total = len(top_macros) + len(partitions) * len(partition_macros)
    print(f"bist: {top_netlist}: {len(top_macros)} macros and {len(partitions)} partitions, {total} macros in all")


def write_file_list(work, level, top_netlist, partition_netlist):
    """File list of one level's bench with its netlists, SRAM models and cell models."""
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    cell_models = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    bench = PARTITION_BENCH if level == "rfi_band" else TOP_BENCH
    sources = [ROOT / name for name in MODEL_FILES + bench]
    netlists = [Path(partition_netlist)] if level == "rfi_band" else [Path(top_netlist), Path(partition_netlist)]
    missing = [str(path) for path in sources + netlists + cell_models if not path.is_file()]
    if missing:
        fail(f"missing file {', '.join(missing)}")
    lines = [str(path) for path in sources]
    lines += [str(path.resolve()) for path in netlists]
    lines += [f"-v {path}" for path in cell_models]
    path = work / f"{level}.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def parse_partition(text):
    """FAIL bits of each BIST run of the partition bench, by run."""
    runs = {}
    for line in text.splitlines():
        match = PARTITION_RESULT.search(line)
        if match:
            bits = match.group(3)
            if re.search(r"[xXzZ]", bits):
                runs[match.group(1)] = None
            else:
                runs[match.group(1)] = {i for i, bit in enumerate(reversed(bits)) if bit == "1"}
    return runs


def parse_top(text):
    """FAIL bits of each BIST run that the top bench reports, from BIST_STATUS[20:3]."""
    runs = {}
    for line in text.splitlines():
        match = TOP_RESULT.match(line)
        if not match:
            continue
        name = f"run {len(runs) + 1}"
        if re.search(r"[xXzZ]", match.group(1)):
            runs[name] = None
        else:
            status = int(match.group(1), 16)
            runs[name] = {i for i in range(18) if status >> (3 + i) & 1}
    return runs


def judge(level, fault, instance, text, exit_code):
    """Verdict of one run and the FAIL bits it showed, with the reasons for a miss."""
    problems = []
    if exit_code is None:
        problems.append("simulation timed out")
    elif exit_code != 0:
        problems.append(f"simulator exit {exit_code}")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        problems.append("bench did not pass")

    # Check where the fault was planted
    planted = [(plain_name(path), int(bit)) for path, bit in FAULT_LINE.findall(text)]
    planted = [(re.sub(r"^\w+\.dut\.", "", path), bit) for path, bit in planted]
    if fault is None and planted:
        problems.append(f"fault planted in a clean run: {planted}")
    if fault is not None and planted != [(instance, fault)]:
        problems.append(f"fault planted in {planted or 'no macro'}, expected {instance} (FAIL bit {fault})")

    # Check the FAIL bits of every BIST run
    runs = parse_partition(text) if level == "rfi_band" else parse_top(text)
    if level == "rfi_band":
        expected_runs = ["first run", "restart", "test mode"]
        if runs.get("test mode") != {0, 1, 2, 3}:
            problems.append(f"test mode run showed FAIL bits {runs.get('test mode')}, expected all four")
    else:
        expected_runs = ["run 1"]
    if sorted(runs) != sorted(expected_runs):
        problems.append(f"unparsed result: BIST runs {sorted(runs) or 'none'} in the log, expected {expected_runs}")
    seen = set()
    for name in expected_runs:
        if name == "test mode" or name not in runs:
            continue
        bits = runs[name]
        if bits is None:
            problems.append(f"{name}: FAIL bits unknown")
            continue
        seen |= bits
        wanted = set() if fault is None else {fault}
        if bits != wanted:
            problems.append(f"{name}: FAIL bits {sorted(bits) or 'none'}, expected {sorted(wanted) or 'none'}")
    return ("PASS" if not problems else "FAIL"), seen, problems


def simulate(simulator, files, bench_top, plusargs, log, timeout):
    """One bench run; returns its exit code, or None on a time-out."""
    command = shlex.split(simulator) + [str(files), bench_top, "1", "1"] + plusargs
    with open(log, "w") as stream:
        stream.write("# " + " ".join(command) + "\n")
        stream.flush()
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the run's own process group, since the simulator may have started workers
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", help="final netlist of the top, needed unless --level is rfi_band")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--level", choices=["both", "moraine", "rfi_band"], default="both")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR"),
                        help="netlist simulation command that takes a file list and the top (SIMULATOR)")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds a run may take")
    args = parser.parse_args()
    if not args.simulator:
        fail("no simulator command: set SIMULATOR or give --simulator")
    if not shutil.which(shlex.split(args.simulator)[0]):
        fail(f"simulator command {shlex.split(args.simulator)[0]} not found")
    levels = ["moraine", "rfi_band"] if args.level == "both" else [args.level]
    if "moraine" in levels and not args.top_netlist:
        fail("no top netlist: give --top-netlist")

    # Check the netlists against the table of FAIL bits
    netlists = [args.partition_netlist] + ([args.top_netlist] if "moraine" in levels else [])
    for path in netlists:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    check_netlists(args.top_netlist, args.partition_netlist, levels)

    # List the runs: clean first, then one fault a macro
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = {level: write_file_list(work, level, args.top_netlist, args.partition_netlist) for level in levels}
    runs = [(level, None, "clean run", "") for level in levels]
    for level in levels:
        runs += [(level, bit, name, instance) for bit, name, instance, _ in expected_macros(level)]

    # Run every bench and judge it
    rows = []
    started = time.monotonic()
    for number, (level, fault, name, instance) in enumerate(runs, 1):
        tag = "clean" if fault is None else f"fault{fault}"
        log = work / f"{level}_{tag}.log"
        plusargs = ["+test=bist"] + ([] if fault is None else [f"+sram_fault={fault}"])
        bench_top = "rfi_band_tb" if level == "rfi_band" else "moraine_tb"
        what = "clean" if fault is None else f"fault in {instance} (FAIL bit {fault})"
        print(f"bist: run {number} of {len(runs)}: {level}, {what}", flush=True)
        begin = time.monotonic()
        exit_code = simulate(args.simulator, files[level], bench_top, plusargs, log, args.timeout)
        seconds = time.monotonic() - begin
        verdict, seen, problems = judge(level, fault, instance, log.read_text(errors="replace"), exit_code)
        bits = ",".join(str(bit) for bit in sorted(seen)) or "none"
        print(f"bist:   {verdict} in {seconds:.1f} s, FAIL bits seen {bits}", flush=True)
        for problem in problems:
            print(f"bist:   {problem}")
        if problems:
            print(f"bist:   see {log}")
        rows.append((level, name, instance or "-", "-" if fault is None else str(fault), verdict, bits, seconds))

    # Write the summary table
    header = ("level", "macro", "instance", "fault bit", "verdict", "FAIL bits seen", "seconds")
    table = [header] + [row[:6] + (f"{row[6]:.1f}",) for row in rows]
    widths = [max(len(str(row[i])) for row in table) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    misses = [row for row in rows if row[4] != "PASS"]
    total = time.monotonic() - started
    lines.append("")
    lines.append(f"{len(rows)} runs in {total:.0f} s")
    lines.append(f"{len(rows) - len(misses)} passed, {len(misses)} failed")
    summary = work / "summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"bist: summary in {summary}")
    if misses:
        fail(f"{len(misses)} of {len(rows)} runs missed")
    print(f"bist: PASS, clean runs and {len(rows) - len(levels)} fault runs on {', '.join(levels)}")


if __name__ == "__main__":
    main()
