#!/usr/bin/env python3
import argparse
import os
import sys


def read_rows(path, columns):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"missing record {path}")
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                fields = line.rstrip("\n").split("\t")
                rows.append(dict(zip(columns, fields)))
    return rows


def table(headings, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(heading.ljust(width) for heading, width in zip(headings, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="tables of a metal-only ECO from its records")
    parser.add_argument("results", help="results folder of the B1 ECO")
    parser.add_argument("frozen", help="report of the comparison with the start layout")
    parser.add_argument("--before", default="B0", help="stepping of the start layout")
    parser.add_argument("--after", default="B1", help="stepping of the patched layout")
    args = parser.parse_args()

    try:
        gates = read_rows(os.path.join(args.results, "patch_gates.tsv"),
                          ["gate", "function", "instance", "master", "x", "y"])
        nets = read_rows(os.path.join(args.results, "patch_net_slew.tsv"),
                         ["net", "kind", "length", "driver", "slew", "layers"])
        before = read_rows(os.path.join(args.results, "slack_before.tsv"), ["endpoint", "setup", "hold", "pin"])
        after = read_rows(os.path.join(args.results, "slack_after.tsv"), ["endpoint", "setup", "hold", "pin"])
        with open(args.frozen) as handle:
            frozen = handle.readline().strip()
        with open(os.path.join(args.results, "summary.txt")) as handle:
            summary = handle.read().strip()
    except (FileNotFoundError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    print("Patch gates on spare cells")
    print()
    print(table(["Patch gate", "Function", "Spare", "Cell", "x (um)", "y (um)"],
                [[row["gate"], row["function"], row["instance"], row["master"], row["x"], row["y"]] for row in gates]))
    print()
    print("Patch nets, routed length, driver and worst slew at the slow corner (limit 80 ps)")
    print()
    print(table(["Net", "Change", "Length (um)", "Driver", "Slew (ps)", "Layers"],
                [[row["net"], row["kind"], row["length"], row["driver"], row["slew"],
                  row["layers"].replace(",", " ")] for row in sorted(nets, key=lambda row: -float(row["length"]))]))
    print()
    print("Worst slack at the patch's endpoints (setup at slow, hold over both corners)")
    print()
    after_by_name = {row["endpoint"]: row for row in after}
    before_label, after_label = args.before, args.after
    print(table(["Endpoint", f"Worst setup pin ({after_label})", f"{before_label} setup (ps)",
                 f"{after_label} setup (ps)", f"{before_label} hold (ps)", f"{after_label} hold (ps)"],
                [[row["endpoint"], after_by_name[row["endpoint"]]["pin"], row["setup"],
                  after_by_name[row["endpoint"]]["setup"], row["hold"], after_by_name[row["endpoint"]]["hold"]]
                 for row in before]))
    print()
    longest = max(nets, key=lambda row: float(row["length"]))
    worst = max(nets, key=lambda row: float(row["slew"]))
    for line in summary.splitlines() + [
            f"comparison with {args.before}: {frozen}",
            f"longest patch net {longest['net']}, {longest['length']} um, slew {longest['slew']} ps",
            f"worst patch net slew {worst['slew']} ps, on {worst['net']}"]:
        print(f"- {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
