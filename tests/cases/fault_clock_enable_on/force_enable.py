#!/usr/bin/env python3
"""Deliberate test bug: ties both clock gate enables of one order-queue register file high
in the partition's routed DEF, so that its read and write clocks run in every cycle."""
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/mro_part/final.def"
text = open(path).read()
nets_start = text.index("\nNETS ")
head, nets = text[:nets_start], text[nets_start:]

gates = [name for name, master in re.findall(r"^\s*- (\S+) (ICG\S+)", head, re.M)
         if name.startswith("u_oq\\[0\\]") and re.search(r"u_(read|write)_gate", name)]
tie = re.search(r"^\s*- (\S+) TIEHI\S+", head, re.M)
if len(gates) != 2 or tie is None:
    sys.exit(f"force_enable: expected the two clock gates of u_oq[0] and a tie-high cell in {path}, "
             f"found {len(gates)} gates")

tie_pin = f"( {tie.group(1)} H )"
for gate in gates:
    enable = f" ( {gate} ENA )"
    for pin in (enable, tie_pin):
        if nets.count(pin.strip()) != 1:
            sys.exit(f"force_enable: expected one connection {pin.strip()}, found {nets.count(pin.strip())}")
    nets = nets.replace(enable, "").replace(tie_pin, tie_pin + enable)
    print(f"force_enable: {gate} ENA now on the net of {tie.group(1)}")
open(path, "w").write(head + nets)
