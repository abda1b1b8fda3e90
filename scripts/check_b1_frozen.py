#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import layout_db

UPPER_LAYERS = ("M7", "M8", "M9", "Pad")
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS")


def read_sections(path):
    header = []
    sections = {}
    with layout_db.open_text(path) as handle:
        text = handle.read()
    position = 0
    pattern = re.compile(r"^(%s) \d+ ;$" % "|".join(SECTIONS), re.M)
    for match in pattern.finditer(text):
        header.append(text[position:match.start()])
        name = match.group(1)
        end = text.index(f"END {name}", match.end())
        body = text[match.end():end]
        statements = {}
        for statement in re.split(r"^\s*- ", body, flags=re.M)[1:]:
            statement = " ".join(statement.split())
            key = statement.split(" ", 1)[0]
            if name in ("BLOCKAGES", "REGIONS", "GROUPS"):
                key = statement
            statements[key] = statement
        sections[name] = statements
        position = end + len(f"END {name}")
    header.append(text[position:])
    # the writer's own header lines differ by run
    lines = [line for line in "".join(header).splitlines()
             if line.strip() and not line.startswith(("#", "VERSION"))]
    return lines, sections


def via_layers(sections):
    layers = {}
    for name, statement in sections.get("VIAS", {}).items():
        layers[name] = set(re.findall(r"\bLAYERS (\S+) (\S+) (\S+)", statement)[0]) \
            if "LAYERS" in statement else set(re.findall(r"RECT (\S+)", statement))
    return layers


def tech_via_layers(name):
    match = re.match(r"VIA(\d)(\d|Pad)$", name)
    if not match:
        return None
    top = "Pad" if match.group(2) == "Pad" else f"M{match.group(2)}"
    return {f"M{match.group(1)}", top}


def route_pieces(statement):
    if "+ ROUTED " not in statement:
        return []
    routing = statement.split("+ ROUTED ", 1)[1].rstrip(" ;").split(" + ", 1)[0]
    return [piece.strip() for piece in re.split(r"\bNEW\b", routing) if piece.strip()]


def piece_layers(piece, block_vias):
    tokens = piece.replace("(", " ").replace(")", " ").split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        if token in block_vias:
            layers |= block_vias[token]
        else:
            via = tech_via_layers(token)
            if via:
                layers |= via
    return layers


def upper_pieces(statement, block_vias):
    return collections.Counter(piece for piece in route_pieces(statement)
                               if piece_layers(piece, block_vias) & set(UPPER_LAYERS))


def main():
    parser = argparse.ArgumentParser(description="compare a metal-only ECO layout with its start")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the patched layout")
    parser.add_argument("--report", help="file for the list of changed nets and their layers")
    args = parser.parse_args()

    try:
        start_header, start = read_sections(args.start)
        final_header, final = read_sections(args.final)
    except (layout_db.LayoutError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    faults = []
    if start_header != final_header:
        faults.append("outline, rows, tracks or units differ")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
        before = start.get(section, {})
        after = final.get(section, {})
        if before != after:
            changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
            faults.append(f"{section}: {len(changed)} differ, first {changed[0]}")
    if not start.get("COMPONENTS"):
        faults.append("the start layout has no components")

    start_vias = via_layers(start)
    final_vias = via_layers(final)
    start_nets = start.get("NETS", {})
    final_nets = final.get("NETS", {})
    rerouted = []
    new = []
    layers = collections.Counter()
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, "")
        after = final_nets.get(name, "")
        if before == after:
            continue
        if not before:
            new.append(name)
        elif not after:
            faults.append(f"net {name} is removed")
            continue
        else:
            rerouted.append(name)
        if upper_pieces(before, start_vias) != upper_pieces(after, final_vias):
            faults.append(f"net {name} changes wiring on {', '.join(UPPER_LAYERS)}")
        for piece in route_pieces(after):
            layers.update(piece_layers(piece, final_vias) & {f"M{index}" for index in range(1, 10)})

    summary = (f"components {len(final.get('COMPONENTS', {}))} kept; nets rerouted {len(rerouted)}, "
               f"new {len(new)}; layers of the changed nets {' '.join(sorted(layers))}")
    if args.report:
        with open(args.report, "w") as handle:
            print(summary, file=handle)
            for name in new:
                print(f"new {name}", file=handle)
            for name in rerouted:
                print(f"rerouted {name}", file=handle)
    for fault in faults:
        print(f"fault: {fault}")
    print(("FAIL: " if faults else "PASS: ") + summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
