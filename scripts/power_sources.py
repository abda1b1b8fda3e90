#!/usr/bin/env python3
"""Writes the [power] sources of a sign-off configuration from the bump pins of a DEF."""

import argparse
import re
import sys

FEED_SPACING_UM = 3.2
FEED_STEPS = (-2, -1, 0, 1, 2)
HEADER = """# Bump array, written by scripts/power_sources.py from {source}.
# The floorplan centres a bump on a strap of its own rail every eight M9 strap pitches in
# both directions, the VSS array four and a half pitches east and half a bump pitch south
# of the VDD array, with each 16 um pad at least 8 um inside the die. A bump has a pin on
# each of the three straps of its rail under its pad, and each pin feeds its strap at five
# points {spacing:g} um apart. A new die size moves the bumps: run the script again on the
# new layout.
"""


def read_bumps(path):
    """Returns the die size and {net: [(layer, x, y, long side along y)]} from the PINS section."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if pins is None:
        raise SystemExit(f"{path}: no PINS section")
    bumps = {}
    for entry in pins.group(1).split(";"):
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        if net is None or not re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        for port in re.split(r"\+\s+PORT", entry)[1:]:
            shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            where = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if shape is None or where is None:
                continue
            if where.group(3) != "N":
                raise SystemExit(f"{path}: supply pin of {net.group(1)} in orientation {where.group(3)}")
            x0, y0, x1, y1 = (float(v) for v in shape.groups()[1:])
            x = (float(where.group(1)) + (x0 + x1) / 2) / units
            y = (float(where.group(2)) + (y0 + y1) / 2) / units
            bumps.setdefault(net.group(1), []).append((shape.group(1), x, y, (y1 - y0) > (x1 - x0)))
    return die, bumps


def sources(bumps):
    lines = []
    for net in sorted(bumps):
        points = []
        for layer, x, y, along_y in sorted(bumps[net], key=lambda b: (b[2], b[1])):
            for step in FEED_STEPS:
                if along_y:
                    points.append(f'["{layer}", {x:.3f}, {y + step * FEED_SPACING_UM:.3f}]')
                else:
                    points.append(f'["{layer}", {x + step * FEED_SPACING_UM:.3f}, {y:.3f}]')
        lines.append(f"sources.{net} = [")
        for first in range(0, len(points), 3):
            lines.append("  " + ", ".join(points[first:first + 3]) + ",")
        lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF with the bump pins")
    parser.add_argument("toml", help="sign-off configuration whose [power] table ends the file")
    parser.add_argument("--source", help="the DEF's name as the header gives it (default: as given)")
    arguments = parser.parse_args()

    die, bumps = read_bumps(arguments.def_file)
    if not {"VDD", "VSS"} <= set(bumps):
        sys.exit(f"{arguments.def_file}: bump pins on VDD and VSS expected, found {sorted(bumps) or 'none'}")

    text = open(arguments.toml).read()
    start = text.find("# Bump array")
    if start < 0:
        start = text.find("[power]")
    if start < 0:
        sys.exit(f"{arguments.toml}: no [power] table")
    header = HEADER.format(source=arguments.source or arguments.def_file, spacing=FEED_SPACING_UM)
    body = [header.rstrip("\n"), "[power]"] + sources(bumps)
    with open(arguments.toml, "w") as handle:
        handle.write(text[:start] + "\n".join(body) + "\n")
    counts = ", ".join(f"{len(bumps[net])} {net}" for net in sorted(bumps))
    print(f"power sources: {counts} bump pins, {len(FEED_STEPS)} points each, on a "
          f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um die")


if __name__ == "__main__":
    main()
