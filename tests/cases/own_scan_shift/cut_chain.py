#!/usr/bin/env python3
import re
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()

# the middle chained scan flop of the netlist loses its pin's connection; spares are on no chain
flops = [match for match in re.finditer(r"SDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S)
         if "spare_" not in match.group(1)]
if not flops:
    sys.exit("no scan flop in " + source)
flop = flops[len(flops) // 2]
replacement = "cut_scan_wire" if pin == "SI" else "1'b0"
body = re.sub(r"\.%s\s*\([^()]*\)" % pin, f".{pin}({replacement})", flop.group(0), count=1)
if body == flop.group(0):
    sys.exit(f"no {pin} pin on {flop.group(1).strip()}")
text = text[:flop.start()] + body + text[flop.end():]
if pin == "SI":
    text = re.sub(r"(\bmodule\s+[^;]*;)", r"\1\n wire cut_scan_wire;", text, count=1)
with open(target, "w") as handle:
    handle.write(text)
print(f"{flop.group(1).strip()}: {pin} tied to {replacement}")
