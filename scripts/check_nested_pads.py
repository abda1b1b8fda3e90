#!/usr/bin/env python3
"""Places the markers of one DRC rule on the supply pins of macros that have no layout
inside hardened blocks, where the block's GDS leaves those macros empty."""

import argparse
import re
import sys

import layout_db

TOLERANCE_UM = 0.001


def read_supply_pins(path, macro, layer):
    """Returns (width, height, [(x0, y0, x1, y1)]) of the macro's supply pin shapes on a layer."""
    shapes = []
    size = None
    with layout_db.open_text(path) as handle:
        inside = False
        use = None
        pin_layer = None
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                use = None
                pin_layer = None
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                pin_layer = words[1]
            elif words[0] == "RECT" and use in ("POWER", "GROUND") and pin_layer == layer:
                shapes.append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "OBS":
                use = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
    if size is None or not shapes:
        raise layout_db.LayoutError(f"{path}: no {layer} supply pins of {macro}")
    return size[0], size[1], shapes


def to_local(point, origin, orient, size):
    """Takes a point into the frame of an instance placed at origin with a DEF orientation."""
    x = point[0] - origin[0]
    y = point[1] - origin[1]
    width, height = size
    if orient == "N":
        return x, y
    if orient == "FS":
        return x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "S":
        return width - x, height - y
    raise layout_db.LayoutError(f"orientation {orient} is not handled")


def placed(design, master):
    units = design["units"]
    return [(name, (c["x"] / units, c["y"] / units), c["orient"])
            for name, c in design["components"].items() if c["master"] == master]


def containing(instances, point, size):
    for name, origin, orient in instances:
        if orient in ("N", "S", "FN", "FS"):
            width, height = size
        else:
            raise layout_db.LayoutError(f"{name}: orientation {orient} is not handled")
        if origin[0] - TOLERANCE_UM <= point[0] <= origin[0] + width + TOLERANCE_UM and \
                origin[1] - TOLERANCE_UM <= point[1] <= origin[1] + height + TOLERANCE_UM:
            return name, origin, orient
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--violations", required=True, help="the DRC markers, a line each: RULE x0 y0 x1 y1")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", required=True, help="MASTER=DEF of the hardened block")
    parser.add_argument("--macro", required=True, help="the macro without layout inside the block")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--layer", required=True)
    args = parser.parse_args()

    try:
        block_master, _, block_def = args.block.partition("=")
        top = layout_db.read_def(args.top_def)
        block = layout_db.read_def(block_def)
        die = block["die"]
        block_size = ((die[2] - die[0]) / block["units"], (die[3] - die[1]) / block["units"])
        macro_width, macro_height, pins = read_supply_pins(args.macro_lef, args.macro, args.layer)
        blocks = placed(top, block_master)
        macros = placed(block, args.macro)
        if not blocks or not macros:
            raise layout_db.LayoutError(f"no {block_master} in {args.top_def} or no {args.macro} in {block_def}")

        markers = []
        with layout_db.open_text(args.violations) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 5 or not all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in words[1:]):
                    raise layout_db.LayoutError(f"{args.violations}:{number}: unread line: {line.strip()[:80]}")
                if words[0] == args.rule:
                    x0, y0, x1, y1 = (float(value) for value in words[1:])
                    markers.append(((x0 + x1) / 2, (y0 + y1) / 2))
    except (layout_db.LayoutError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print("nested pads: FAIL")
        return 1

    outside = []
    for point in markers:
        found = containing(blocks, point, block_size)
        if found is None:
            outside.append((point, "outside every block"))
            continue
        local = to_local(point, found[1], found[2], block_size)
        inner = containing(macros, local, (macro_width, macro_height))
        if inner is None:
            outside.append((point, f"in {found[0]} but on no {args.macro}"))
            continue
        pin_point = to_local(local, inner[1], inner[2], (macro_width, macro_height))
        if not any(x0 - TOLERANCE_UM <= pin_point[0] <= x1 + TOLERANCE_UM and
                   y0 - TOLERANCE_UM <= pin_point[1] <= y1 + TOLERANCE_UM for x0, y0, x1, y1 in pins):
            outside.append((point, f"on {found[0]}/{inner[0]} but off its {args.layer} supply pins"))

    for point, where in outside[:10]:
        print(f"FAIL  {args.rule} marker at ({point[0]:.3f}, {point[1]:.3f}) um: {where}")
    if len(outside) > 10:
        print(f"FAIL  {len(outside) - 10} more markers of {args.rule} off the supply pins")
    print(f"{'FAIL' if outside else 'PASS'}  {args.rule}: {len(markers) - len(outside)} of {len(markers)} markers "
          f"lie on the {args.layer} supply pins of {args.macro} inside {block_master}")
    print(f"nested pads: {'FAIL' if outside else 'PASS'}")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
