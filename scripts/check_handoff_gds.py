#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

import klayout.db as db


def read_lef(path, macro):
    size = None
    pins = {}
    pin = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin is not None:
                values = [float(word) for word in words[1:5]]
                pins[pin].append(values)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    return size, pins


def cell_digest(layout, cell):
    parts = []
    for index in layout.layer_indexes():
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            parts.append(f"{layout.get_info(index)}\n" + "\n".join(shapes))
    parts.sort()
    placements = sorted(
        f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.na} {instance.nb} {instance.a} {instance.b}"
        for instance in cell.each_inst())
    digest = hashlib.sha256()
    digest.update("\n".join(parts).encode())
    digest.update("\n".join(placements).encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--top", required=True, help="name of the level")
    parser.add_argument("--allow-empty", default="$^", help="cells that may have no layout (regular expression)")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=GDS: the cell NAME must hold exactly the top cell of that GDS")
    parser.add_argument("--config", default="", help="name for the verdict line")
    args = parser.parse_args()

    failures = []
    notes = []
    try:
        layout = db.Layout()
        layout.read(args.gds)
        size, pins = read_lef(args.lef, args.top)
    except (RuntimeError, OSError, ValueError, IndexError) as error:
        failures.append(f"unread input: {error}")
        size, pins = None, {}
        layout = None

    if layout is not None:
        if size is None:
            failures.append(f"no macro {args.top} with a SIZE in {args.lef}")
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [args.top]:
            failures.append(f"top cells {tops}, expected only {args.top}")
        top = layout.cell(args.top)
        if top is not None and size is not None:
            box = top.dbbox()
            notes.append(f"extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, abstract {size[0]} x {size[1]} um")
            tolerance = layout.dbu
            if box.left < -tolerance or box.bottom < -tolerance or box.right > size[0] + tolerance or box.top > size[1] + tolerance:
                failures.append("shapes stand outside the abstract's outline")

        empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not re.fullmatch(args.allow_empty, cell.name)]
        if empty:
            failures.append(f"cells without layout: {' '.join(sorted(empty)[:10])}")

        # pin labels
        if top is not None:
            labels = {}
            for index in layout.layer_indexes():
                for shape in top.shapes(index).each(db.Shapes.STexts):
                    text = shape.dtext
                    labels.setdefault(text.string, []).append((text.x, text.y))
            missing = []
            astray = []
            for name, rectangles in pins.items():
                if name not in labels:
                    missing.append(name)
                    continue
                on_pin = any(left - 1e-6 <= x <= right + 1e-6 and bottom - 1e-6 <= y <= top_y + 1e-6
                             for x, y in labels[name] for left, bottom, right, top_y in rectangles)
                if not on_pin:
                    astray.append(name)
            notes.append(f"{len(pins) - len(missing) - len(astray)} of {len(pins)} pins labelled on their shapes")
            if missing:
                failures.append(f"{len(missing)} pins without a label: {' '.join(sorted(missing)[:8])}")
            if astray:
                failures.append(f"{len(astray)} labels away from their pin: {' '.join(sorted(astray)[:8])}")

        # blocks merged into the level
        for entry in args.block:
            name, _, path = entry.partition("=")
            cell = layout.cell(name)
            if cell is None:
                failures.append(f"no cell {name}")
                continue
            own = db.Layout()
            try:
                own.read(path)
            except RuntimeError as error:
                failures.append(f"unread block layout {path}: {error}")
                continue
            own_cell = own.cell(name)
            if own_cell is None:
                failures.append(f"{path} has no cell {name}")
            elif cell_digest(layout, cell) != cell_digest(own, own_cell):
                failures.append(f"cell {name} differs from the block's own layout {path}")
            else:
                notes.append(f"cell {name} equals the block's own layout")

    for note in notes:
        print(f"INFO  {note}")
    for failure in failures:
        print(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"handoff gds {args.config or args.top}: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
