#!/usr/bin/env python3
"""Writes a speed grade's design description from the 900 MHz one.

Only the named clocks' period and target, and the flow's configuration and constraints,
change; every other field is copied as it stands."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the 900 MHz design description")
parser.add_argument("out", help="the grade's design description")
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS", help="a clock's period and target")
parser.add_argument("--config", required=True, help="the grade's flow configuration")
parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

clocks = {clock["port"]: clock for clock in design.get("clocks", [])}
for item in args.clock:
    port, _, period = item.partition("=")
    if port not in clocks:
        sys.exit(f"{args.design}: no clock {port}")
    clocks[port]["period_ns"] = float(period)
    clocks[port]["target_ns"] = float(period)

if "flow" not in design:
    sys.exit(f"{args.design}: no flow entry")
design["flow"]["config"] = args.config
design["flow"]["sdc"] = [args.sdc]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
