#!/usr/bin/env python3
# Hand-off read-back
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS = ("rfi_band", "moraine")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "bist")
LIBRARY_KEYS = {"slow": "slow", "typical": "typ", "fast": "fast"}
SLACK_TOLERANCE_NS = 0.005
SESSION_TIMEOUT_S = 600


class Results:
    def __init__(self):
        self.rows = []

    def record(self, name, passed, detail):
        self.rows.append((name, passed, detail))
        print(f"handoff: {'PASS' if passed else 'FAIL'} {name}: {detail}")

    def failed(self):
        return [row for row in self.rows if not row[1]]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def expected_files():
    files = ["gds/moraine.gds", "ir_em/ir_em_check.txt"]
    for level in LEVELS:
        files += [f"lef/{level}.lef", f"netlist/{level}.v", f"budgets/{level}_ports.txt", f"budgets/{level}_ports.csv"]
        for corner in CORNERS:
            files += [f"lib/{level}_{corner}.lib", f"spef/{level}_{corner}.spef"]
            files += [f"sdc/{level}_{mode}_{corner}.sdc" for mode in MODES]
        for net in ("VDD", "VSS"):
            files += [f"ir_em/{level}/{net}.{kind}" for kind in ("log", "voltage.csv", "current.csv")]
    return files


def recorded_input(report, template):
    """Digest that sign-off recorded for a configured path, whatever its build folder was."""
    suffix = template.split("$build", 1)[-1]
    found = [(path, value) for path, value in report.get("inputs", {}).items() if path.endswith(suffix)]
    if len(found) != 1:
        return None, None
    return found[0]


def netlist_ports(path, level):
    text = Path(path).read_text()
    module = re.search(r"^module\s+" + re.escape(level) + r"\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return None
    bits = set()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", module.group(1), re.M):
        high, low, name = match.groups()
        if high is None:
            bits.add(name)
        else:
            bits.update(f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    return bits


def lef_macro(path, level):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+" + re.escape(level) + r"\s*$(.*?)^END\s+" + re.escape(level) + r"\s*$", text, re.S | re.M)
    if not macro:
        return None, None
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1))
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", macro.group(1), re.M))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def liberty_cell(path, level):
    """Signal pins of the level's cell and the sum of its delay table values."""
    text = Path(path).read_text()
    start = re.search(r'^\s*cell\s*\(\s*"?' + re.escape(level) + r'"?\s*\)', text, re.M)
    if not start:
        return None, None
    body = text[start.end():]
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', body, re.M))
    total = 0.0
    for table in re.finditer(r"(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\)\s*;", body, re.S):
        total += sum(float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table.group(1)))
    return pins, total


def die_size(def_path):
    text = Path(def_path).read_text(errors="replace")[:200000]
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        return None
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return ((x1 - x0) / scale, (y1 - y0) / scale)


def check_files(results, handoff):
    missing = [name for name in expected_files() if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    results.record("files", not missing, f"{len(expected_files()) - len(missing)} of {len(expected_files())} present"
                   + (f", missing or empty: {', '.join(missing)}" if missing else ""))


def check_consumed_views(results, handoff, build, reports):
    """The partition's abstract and timing views are the ones the top's sign-off read."""
    config = tomllib.loads(Path("signoff/moraine.toml").read_text())
    macro = next((entry for entry in config.get("macro", []) if entry.get("name") == "rfi_band"), None)
    if macro is None:
        results.record("partition views", False, "signoff/moraine.toml names no rfi_band macro")
        return
    pairs = [("lef", macro["lef"], handoff / "lef/rfi_band.lef")]
    for key, template in macro["lib"].items():
        pairs.append((f"lib {key}", template, handoff / f"lib/rfi_band_{LIBRARY_KEYS[key]}.lib"))
    for label, template, copy in pairs:
        source = Path(template.replace("$build", str(build)))
        if not copy.is_file() or not source.is_file():
            results.record(f"partition {label}", False, f"missing {copy if not copy.is_file() else source}")
            continue
        same_file = copy.read_bytes() == source.read_bytes()
        recorded, value = recorded_input(reports["moraine"], template)
        if recorded is None:
            results.record(f"partition {label}", False, f"the top's sign-off recorded no input ending {template}")
            continue
        same_input = digest(copy) == value
        results.record(f"partition {label}", same_file and same_input,
                       f"{'identical to' if same_file else 'differs from'} {source}, "
                       f"{'identical to' if same_input else 'differs from'} what the top's sign-off read ({recorded})")


def check_layouts(results, handoff, build, reports):
    """The stream and layouts are the ones that sign-off checked."""
    for level in LEVELS:
        files = tomllib.loads(Path(f"signoff/{level}.toml").read_text()).get("files", {})
        for key in ("def", "gds"):
            template = files.get(key)
            if template is None:
                results.record(f"{level} {key}", False, f"signoff/{level}.toml names no {key}")
                continue
            path = handoff / "gds/moraine.gds" if (level, key) == ("moraine", "gds") else Path(template.replace("$build", str(build)))
            recorded, value = recorded_input(reports[level], template)
            if recorded is None or not path.is_file():
                results.record(f"{level} {key}", False, f"no record of {template} in sign-off, or missing {path}")
                continue
            same = digest(path) == value
            results.record(f"{level} {key}", same, f"{path} {'is' if same else 'is not'} the file sign-off checked ({recorded})")


def check_view_contents(results, handoff, build):
    """Abstracts and timing views hold the netlist's ports, the die size and corners in order."""
    for level in LEVELS:
        ports = netlist_ports(handoff / f"netlist/{level}.v", level)
        if not ports:
            results.record(f"{level} ports", False, f"no module {level} in the netlist")
            continue
        size, pins = lef_macro(handoff / f"lef/{level}.lef", level)
        die = die_size(build / level / "final.def")
        lef_signals = {pin for pin in (pins or set()) if pin not in ("VDD", "VSS")}
        same_size = size is not None and die is not None and all(abs(a - b) < 0.01 for a, b in zip(size, die))
        results.record(f"{level} abstract", lef_signals == ports and same_size,
                       f"{len(lef_signals)} signal pins against {len(ports)} ports, size {size} against die {die}")
        totals = {}
        for corner in CORNERS:
            lib_pins, total = liberty_cell(handoff / f"lib/{level}_{corner}.lib", level)
            totals[corner] = total
            results.record(f"{level} timing view {corner}", lib_pins == ports and bool(total),
                           f"{len(lib_pins or [])} pins against {len(ports)} ports, delay tables sum {total}")
        ordered = None not in totals.values() and totals["slow"] > totals["typ"] > totals["fast"]
        results.record(f"{level} timing view corners", ordered,
                       "delays fall from slow to typical to fast" if ordered else f"delay sums out of order: {totals}")


def run_session(layout, handoff, level, corner, mode, log):
    environment = dict(os.environ, HANDOFF=str(handoff), LEVEL=level, CORNER=corner, MODE=mode)
    command = shlex.split(layout) + ["scripts/handoff_readback.tcl"]
    try:
        with open(log, "w") as stream:
            finished = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=SESSION_TIMEOUT_S)
        return finished.returncode
    except subprocess.TimeoutExpired:
        return "time-out"
    except OSError as problem:
        return f"cannot start: {problem}"


def check_timer(results, handoff, layout, reports, figures):
    """Each level, corner and mode in a timer session of its own."""
    folder = handoff / "readback"
    folder.mkdir(exist_ok=True)
    for level in LEVELS:
        signoff_figures = reports[level].get("figures", {})
        for corner, corner_name in CORNERS.items():
            for mode in MODES:
                name = f"{level} {mode} {corner}"
                log = folder / f"{level}_{mode}_{corner}.log"
                print(f"handoff: timing {name}")
                status = run_session(layout, handoff, level, corner, mode, log)
                text = log.read_text(errors="replace") if log.is_file() else ""
                problems = []
                if status != 0:
                    problems.append(f"session ended with {status}")
                if f"readback: {name}: done" not in text:
                    problems.append("no end of session")
                annotation = re.search(r"unannotated loaded nets (\d+), unloaded drivers (\d+), partly annotated (\d+)", text)
                if not annotation:
                    problems.append("no annotation count")
                elif int(annotation.group(1)) or int(annotation.group(3)):
                    problems.append(f"{annotation.group(1)} unannotated loaded nets, {annotation.group(3)} partly annotated")
                spef_warnings = [line for line in text.splitlines() if "[WARNING" in line and ".spef" in line]
                if spef_warnings:
                    problems.append(f"{len(spef_warnings)} parasitics warnings, first: {spef_warnings[0].strip()}")
                section = re.search(r"constraints begin\n(.*?)readback: " + re.escape(name) + r": constraints end", text, re.S)
                if not section:
                    problems.append("constraints not read to the end")
                else:
                    noted = [line for line in section.group(1).splitlines() if "[WARNING" in line or "[ERROR" in line]
                    if noted:
                        problems.append(f"{len(noted)} constraint messages, first: {noted[0].strip()}")
                errors = [line for line in text.splitlines() if "[ERROR" in line or "FAIL" in line]
                if errors:
                    problems.append(errors[0].strip())
                slack = re.search(r"setup slack (\S+) hold slack (\S+)", text)
                detail = ""
                if not slack:
                    problems.append("no slack reported")
                else:
                    setup, hold = float(slack.group(1)), float(slack.group(2))
                    figures.append((level, mode, corner, setup, hold,
                                    signoff_figures.get(f"setup_slack_{mode}_{corner_name}_ns"),
                                    signoff_figures.get(f"hold_slack_{mode}_{corner_name}_ns")))
                    notes = []
                    for kind, value in (("setup", setup), ("hold", hold)):
                        reference = signoff_figures.get(f"{kind}_slack_{mode}_{corner_name}_ns")
                        if not isinstance(reference, (int, float)):
                            problems.append(f"sign-off gives no {kind} slack for {mode} at {corner_name}")
                        elif value < 0:
                            problems.append(f"{kind} slack {value:+.4f} ns is negative")
                        elif value - reference > SLACK_TOLERANCE_NS:
                            problems.append(f"{kind} slack {value:+.4f} ns is better than sign-off's {reference:+.4f} ns")
                        elif reference - value > SLACK_TOLERANCE_NS:
                            # A plain timer takes an output budget's reference pin at its early arrival under OCV.
                            notes.append(f"{kind} slack {value:+.4f} ns, below sign-off's {reference:+.4f} ns")
                    detail = f"setup {setup:+.4f} ns, hold {hold:+.4f} ns, "
                    if notes:
                        detail += "note: " + "; ".join(notes) + "; "
                results.record(f"timing {name}", not problems, detail + ("; ".join(problems) if problems else "annotated, constraints read, slack not above sign-off's"))


def check_grid(results, handoff, figures):
    """The grid report gives the drop of both levels, their sum and the current density."""
    path = handoff / "ir_em/ir_em_check.txt"
    text = path.read_text(errors="replace") if path.is_file() else ""
    problems = []
    for level in LEVELS:
        drop = re.search(r"ir/em: " + level + r": worst drop ([\d.]+)% \(([\d.]+) mV\) at peak, ([\d.]+)% \(([\d.]+) mV\) at ([\d.]+) times peak", text)
        if drop:
            figures.append((f"drop {level}", f"{drop.group(1)}% ({drop.group(2)} mV) at peak, {drop.group(3)}% ({drop.group(4)} mV) at {drop.group(5)} times peak"))
        else:
            problems.append(f"no drop figure for {level}")
        densities = re.findall(r"^ir/em: " + level + r" (VDD|VSS)\s+(\w+)\s+([\d.]+)% of 70% of \S+ (ok|over)", text, re.M)
        if densities:
            worst = max(densities, key=lambda row: float(row[2]))
            figures.append((f"current density {level}", f"worst {worst[2]}% of the 70% share of the DC limit, {worst[0]} on {worst[1]}, {len(densities)} net and layer pairs"))
        else:
            problems.append(f"no current density figure for {level}")
    total = re.search(r"ir/em: drop of all levels ([\d.]+)% \(([\d.]+) mV\) at ([\d.]+) times peak, (\w+) the ([\d.]+)% limit", text)
    if total:
        figures.append(("drop of both levels", f"{total.group(1)}% ({total.group(2)} mV) at {total.group(3)} times peak, {total.group(4)} the {total.group(5)}% limit"))
    else:
        problems.append("no summed drop figure")
    for line in re.findall(r"^ir/em: (\S.*?FAIL: .*)$", text, re.M):
        figures.append(("grid check finding", re.sub(r",? first:$", "", line)))
    verdicts = re.findall(r"^ir/em: (PASS|FAIL.*)$", text, re.M)
    verdict = verdicts[-1] if verdicts else "no verdict"
    figures.append(("grid check verdict", verdict))
    if verdict != "PASS":
        problems.append(f"verdict {verdict}")
    results.record("grid report", not problems, "; ".join(problems) if problems else "drop and current density of both levels, PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", action="append", required=True, help="LEVEL=SIGNOFF_FOLDER")
    args = parser.parse_args()
    handoff, build = Path(args.handoff), Path(args.build)
    folders = dict(entry.split("=", 1) for entry in args.signoff)
    layout = os.environ.get("LAYOUT", "")
    results = Results()
    figures, timing, verdicts = [], [], {}

    # Read sign-off's reports
    reports = {}
    for level in LEVELS:
        report = Path(folders.get(level, "")) / "report.json"
        try:
            reports[level] = json.loads(report.read_text())
            verdicts[level] = reports[level].get("verdict", "none")
            failing = [name for name, check in reports[level].get("checks", {}).items() if check.get("status") not in ("pass", "n/a")]
            verdicts[level] += f" ({', '.join(failing)} not passed)" if failing else ""
            results.record(f"{level} sign-off report", True, f"{report}, verdict {verdicts[level]}")
        except (OSError, ValueError) as problem:
            reports[level] = {}
            results.record(f"{level} sign-off report", False, f"cannot read {report}: {problem}")

    # Check every view
    check_files(results, handoff)
    check_consumed_views(results, handoff, build, reports)
    check_layouts(results, handoff, build, reports)
    check_view_contents(results, handoff, build)
    if layout:
        check_timer(results, handoff, layout, reports, timing)
    else:
        results.record("timing", False, "LAYOUT names no layout command, so no view was timed")
    check_grid(results, handoff, figures)

    # Write the summary
    failed = results.failed()
    with open(handoff / "summary.txt", "w") as stream:
        stream.write("Moraine-RFI hand-off\n\n")
        stream.write(f"Build folder: {build}\n")
        for level in LEVELS:
            stream.write(f"Sign-off of {level}: {folders.get(level)}, verdict {verdicts.get(level, 'not read')}\n")
        stream.write("\nWorst slack in the timer on the handed-off netlist, parasitics and constraints (ns)\n\n")
        stream.write(f"{'level':9s} {'mode':6s} {'corner':6s} {'setup':>9s} {'hold':>9s} {'sign-off setup':>15s} {'sign-off hold':>14s}\n")
        for level, mode, corner, setup, hold, reference_setup, reference_hold in timing:
            reference = [f"{value:+.4f}" if isinstance(value, (int, float)) else "none" for value in (reference_setup, reference_hold)]
            stream.write(f"{level:9s} {mode:6s} {corner:6s} {setup:+9.4f} {hold:+9.4f} {reference[0]:>15s} {reference[1]:>14s}\n")
        stream.write("\nGrid at 1.25 times peak power\n\n")
        for name, value in figures:
            stream.write(f"{name}: {value}\n")
        stream.write("\nChecks\n\n")
        for name, passed, detail in results.rows:
            stream.write(f"{'PASS' if passed else 'FAIL'} {name}: {detail}\n")
        stream.write(f"\n{len(results.rows) - len(failed)} passed, {len(failed)} failed\n")
    print(f"handoff: summary in {handoff / 'summary.txt'}")
    print(f"{len(results.rows) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
