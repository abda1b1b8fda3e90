#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import layout_db

HOLD_NAME = re.compile(r"hold\d+")
HOLD_MASTERS = ("BUF", "HB")


def hold_area(path, masters):
    design = layout_db.read_def(path)
    total = 0.0
    held = 0.0
    counts = collections.Counter()
    strangers = []
    for name, component in design["components"].items():
        master_name = component["master"]
        master = layout_db.master_of(masters, master_name)
        if layout_db.is_physical(master_name) or layout_db.is_macro(master):
            continue
        area = master["width"] * master["height"]
        total += area
        if not HOLD_NAME.fullmatch(name):
            continue
        if not master_name.startswith(HOLD_MASTERS):
            strangers.append(f"{name} ({master_name})")
            continue
        held += area
        counts[master_name] += 1
    if total <= 0.0:
        raise layout_db.LayoutError(f"{path}: no standard cell area")
    return counts, held, total, strangers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="a level's final DEF")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--limit", type=float, default=8.0, help="hold buffer area in percent of cell area")
    args = parser.parse_args()

    failures = 0
    try:
        masters = layout_db.read_lef(args.lef or layout_db.kit_lef_files())
    except (layout_db.LayoutError, OSError) as error:
        print(f"FAIL  input: {error}")
        print("hold area: FAIL")
        return 1

    for name, path in args.level:
        try:
            counts, held, total, strangers = hold_area(path, masters)
        except (layout_db.LayoutError, OSError, ValueError) as error:
            print(f"FAIL  {name}: {error}")
            failures += 1
            continue
        share = 100.0 * held / total
        verdict = "PASS" if share < args.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {name}: {sum(counts.values())} hold buffers, {held:.2f} um2 of {total:.2f} um2 "
              f"of cells, {share:.2f}% (limit {args.limit:g}%)")
        if counts:
            print(f"INFO  {name} masters: "
                  + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))

        # A cell with a hold name but another function means the naming no longer tells the
        # hold repair's cells apart, so the count above cannot be trusted.
        if strangers:
            failures += 1
            print(f"FAIL  {name}: {len(strangers)} cells named as hold buffers are no buffer or delay cell, "
                  f"such as {', '.join(strangers[:3])}")

    print(f"hold area: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
