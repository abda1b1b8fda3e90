#!/usr/bin/env python3
"""Points the source paths of a copied design description into the copy.

A path whose first folder was copied is prefixed with the copy's folder, relative to the
project's root, the specification's too where its folder was copied; the flow's files stay
where they are. A path that does not exist after the change fails."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json inside the copy, rewritten in place")
parser.add_argument("copy", help="the copy's folder, relative to the project's root")
parser.add_argument("folders", nargs="+", help="folders that were copied")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

missing = []


def point(path):
    if path.split("/")[0] not in args.folders:
        return path
    moved = f"{args.copy}/{path}"
    if not os.path.exists(moved):
        missing.append(moved)
    return moved


for key in ("files", "inc", "verilog"):
    if design.get(key):
        design[key] = [point(path) for path in design[key]]
for key in ("model", "spec"):
    if design.get(key):
        design[key] = point(design[key])
bench = design.get("bench") or {}
for key in ("files", "inc", "data"):
    if bench.get(key):
        bench[key] = [point(path) for path in bench[key]]

if missing:
    sys.exit("point_design: not in the copy: " + " ".join(missing))

with open(args.design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
