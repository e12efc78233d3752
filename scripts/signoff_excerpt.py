#!/usr/bin/env python3
# Sign-off excerpt for runs/
import argparse
import json
import sys
from pathlib import Path

FIGURES = [
    "synth_cells", "placed_cells", "die_area_um2", "core_area_um2", "cell_area_um2", "utilisation_pct",
    "power_mw", "ir_drop_pct", "ir_drop_mv", "setup_slack_ns", "hold_slack_ns", "clock_latency_ns",
    "clock_skew_ns", "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
    "router_violations", "wire_length_um",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--log", required=True, help="the run's printed log")
    parser.add_argument("--title", required=True)
    parser.add_argument("--excerpt", required=True)
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    # Read the report and the verdict lines
    report = json.loads((Path(args.run) / "report.json").read_text())
    name = report["name"]
    lines = Path(args.log).read_text().splitlines()
    start = [i for i, line in enumerate(lines) if line.startswith("signoff ") and f": {name} (" in line]
    if not start:
        sys.exit(f"excerpt: no run of {name} in {args.log}")
    block = []
    for line in lines[start[-1]:]:
        if line.startswith(("PASS ", "FAIL ", "OPEN ", "ERROR ", "N/A ", "SIGNOFF ", "signoff ", "        note:", "        fail")):
            block.append(line)
        if line.startswith("SIGNOFF "):
            break
    if not block or not block[-1].startswith("SIGNOFF "):
        sys.exit(f"excerpt: the run of {name} has no verdict line in {args.log}")

    # Write the excerpt and the figures
    print(f"excerpt: {name}: {block[-1]}")
    Path(args.excerpt).write_text(f"# {args.title}\n# Written by scripts/signoff_excerpt.py from the run's log\n"
                                  + "\n".join(block) + "\n")
    figures = report["figures"]
    missing = [key for key in FIGURES if key not in figures]
    rows = [f"{key} = {figures[key]}" for key in FIGURES if key in figures]
    Path(args.figures).write_text(f"# Figures of {args.title}, from report.json\n"
                                  f"# Written by scripts/signoff_excerpt.py; not in the report: {', '.join(missing) or 'none'}\n"
                                  + "\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
