#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# the middle chained scan flop takes a spare's name
flops = [match for match in re.finditer(r"SDFH\w+\s+(\\\S+\s|\S+)\s*\(", text)
         if "spare_" not in match.group(1)]
if not flops:
    sys.exit("no scan flop in " + source)
flop = flops[len(flops) // 2]
text = text[:flop.start(1)] + "spare_case_flop " + text[flop.end(1):]
with open(target, "w") as handle:
    handle.write(text)
print(f"{flop.group(1).strip()}: renamed spare_case_flop")
