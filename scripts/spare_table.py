#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import layout_db

SPARE = re.compile(r"spare_(i\d+)_")


def islands_of(path, masters):
    design = layout_db.read_def(path)
    units = design["units"]
    islands = collections.defaultdict(list)
    for name, component in design["components"].items():
        match = SPARE.match(name)
        if not match:
            continue
        if component["x"] is None:
            raise layout_db.LayoutError(f"{path}: {name} is not placed")
        master = layout_db.master_of(masters, component["master"])
        x0 = component["x"] / units
        y0 = component["y"] / units
        islands[match.group(1)].append((x0, y0, x0 + master["width"], y0 + master["height"]))
    if not islands:
        raise layout_db.LayoutError(f"{path}: no spare cell")
    return islands


def table(level, islands):
    rows = []
    for island in sorted(islands):
        boxes = islands[island]
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        rows.append((island, f"{x0:.3f}, {y0:.3f}", f"{x1:.3f}, {y1:.3f}", str(len(boxes))))
    header = ("Island", "South-west corner (um)", "North-east corner (um)", "Cells")
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: Spare islands of ``{level}``", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"))
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()
    try:
        masters = layout_db.read_lef(args.lef or layout_db.kit_lef_files())
        lines = [".. Written by scripts/spare_table.py from the final DEFs (make spare-table).", ""]
        for level, path in args.level:
            lines += table(level, islands_of(path, masters))
    except (layout_db.LayoutError, OSError, ValueError) as error:
        print(f"spare table: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
