#!/usr/bin/env python3
"""Print chosen figures of sign-off runs side by side, from each run's report.json."""
import argparse
import json
import os
import sys

GROUPS = {
    "power": ["power_mw", "workload_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "macro_power_mw", "leakage_power_mw"],
    "ir": ["ir_drop_pct", "ir_drop_mv"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", choices=sorted(GROUPS), action="append", required=True)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run")
    args = parser.parse_args()

    names = [name for group in args.group for name in GROUPS[group]]
    columns = []
    for run in args.runs:
        label, _, folder = run.partition("=")
        report = os.path.join(folder, "report.json")
        if not os.path.exists(report):
            sys.exit(f"signoff_figures: {report} is missing")
        figures = json.load(open(report)).get("figures", {})
        columns.append((label, figures))

    print("| Figure | " + " | ".join(label for label, _ in columns) + " |")
    print("|---" * (len(columns) + 1) + "|")
    for name in names:
        cells = []
        for label, figures in columns:
            value = figures.get(name)
            if value is None and name != "workload_power_mw":
                sys.exit(f"signoff_figures: {label} has no figure {name}")
            cells.append("-" if value is None else f"{value:.2f}")
        print(f"| {name} | " + " | ".join(cells) + " |")


if __name__ == "__main__":
    main()
