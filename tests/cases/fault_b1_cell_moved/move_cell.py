#!/usr/bin/env python3
"""Deliberate test bug: moves one placed standard cell of the B1 layout by two sites, in
place in its DEF, which a metal-only change must never do."""
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco_b1/kratie_mro/final.def"
lines = open(path).read().split("\n")
units = next(int(m.group(1)) for m in map(re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;").match, lines) if m)
step = 2 * round(0.054 * units)
start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
component = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \).*)$")

# the first logic cell that is neither fill, tap, decap nor a spare
for i in range(start + 1, len(lines)):
    if lines[i].startswith("END COMPONENTS"):
        break
    match = component.match(lines[i])
    if match is None:
        continue
    name, master = match.group(2), match.group(3)
    if name.startswith("spare_") or not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L")) \
            or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    lines[i] = f"{match.group(1)}{int(match.group(4)) + step} {match.group(5)}{match.group(6)}"
    open(path, "w").write("\n".join(lines))
    print(f"move_cell: {name} ({master}) moved by {step / units:.3f} um in x")
    break
else:
    sys.exit(f"move_cell: no placed logic cell found in {path}")
