#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import layout_db

CELL = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", re.M)


def count_cells(path):
    if not os.path.isfile(path):
        raise layout_db.LayoutError(f"missing file {path}")
    if path.endswith(".def"):
        masters = [component["master"] for component in layout_db.read_def(path)["components"].values()]
    else:
        with open(path) as handle:
            masters = CELL.findall(handle.read())
    counts = collections.Counter()
    for master in masters:
        if layout_db.is_physical(master):
            continue
        match = layout_db.VT_SUFFIX.search(master)
        if match:
            counts[match.group(1)] += 1
    if not counts:
        raise layout_db.LayoutError(f"{path}: no kit cell found")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("levels", nargs="+", help="NAME=NETLIST_OR_DEF")
    args = parser.parse_args()

    failures = 0
    for level in args.levels:
        name, _, path = level.partition("=")
        try:
            counts = count_cells(path)
        except (layout_db.LayoutError, OSError, ValueError) as error:
            failures += 1
            print(f"FAIL  {name}: {error}")
            continue
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total
        verdict = "PASS" if share <= args.limit else "FAIL"
        failures += verdict == "FAIL"
        mix = ", ".join(f"{vt} {counts[vt]}" for vt in ("R", "L", "SL", "SRAM") if counts[vt])
        print(f"{verdict}  {name}: SLVT {share:.1f}% of {total} cells (limit {args.limit:.0f}%; {mix})")
    print(f"vt mix: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
