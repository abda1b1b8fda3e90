#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import layout_db
import scan_shift


def read_lef(path, macro):
    size = None
    pins = {}
    uses = {}
    pin = None
    layer = None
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
            elif words[0] == "USE" and pin is not None:
                uses[pin] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pins[pin].append((layer, *[float(word) for word in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    return size, pins, uses


def edge_of(rectangle, size):
    _, left, bottom, right, top = rectangle
    if left <= 0.0:
        return "west", (bottom + top) / 2
    if right >= size[0]:
        return "east", (bottom + top) / 2
    if bottom <= 0.0:
        return "south", (left + right) / 2
    if top >= size[1]:
        return "north", (left + right) / 2
    return "inside", (left + right) / 2


def clock_tree(path):
    found = {}
    pin = None
    kind = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*timing_type : (min|max)_clock_tree_path;", line)
            if match:
                kind = match.group(1)
                continue
            if kind and "cell_rise" in line:
                continue
            match = re.match(r'\s*values\("([^",]+)', line)
            if kind and match:
                found.setdefault(pin, {})[kind] = float(match.group(1))
                kind = None
    return found


def reference_arrivals(path):
    found = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"#\s+(\S+) at (\S+): ([\d.]+) ps late, ([\d.]+) ps early", line)
            if match:
                found.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
            elif not line.startswith("#"):
                break
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", default=[], help="CORNER=FILE")
    parser.add_argument("--sdc", nargs="+", default=[], help="MODE_CORNER=FILE")
    parser.add_argument("--netlist", nargs="+", default=[], help="the level's netlist and those of its blocks")
    args = parser.parse_args()

    size, pins, uses = read_lef(args.lef, args.top)
    if size is None:
        print(f"no macro {args.top} in {args.lef}")
        return 1
    print(f"{args.top}: {size[0]} x {size[1]} um, {len(pins)} pins")

    print("\nsignal pins by edge: edge, port, bits, layers, span along the edge in um")
    groups = collections.OrderedDict()
    for name, rectangles in pins.items():
        if uses.get(name) in ("POWER", "GROUND") or not rectangles:
            continue
        edge, place = edge_of(rectangles[0], size)
        base = re.sub(r"\[\d+\]$", "", name)
        group = groups.setdefault((edge, base), {"bits": 0, "layers": set(), "places": []})
        group["bits"] += 1
        group["layers"].add(rectangles[0][0])
        group["places"].append(place)
    totals = collections.Counter()
    for (edge, base), group in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]["places"]))):
        totals[edge] += group["bits"]
        print(f"  {edge:6} {base:12} {group['bits']:4}  {','.join(sorted(group['layers'])):6} "
              f"{min(group['places']):8.3f} to {max(group['places']):8.3f}")
    print("  totals: " + ", ".join(f"{edge} {count}" for edge, count in sorted(totals.items())))

    print("\nsupply pins: net, shapes, layer, shape size in um, x and y extent in um")
    for name, rectangles in pins.items():
        if uses.get(name) not in ("POWER", "GROUND"):
            continue
        layers = sorted({rectangle[0] for rectangle in rectangles})
        sizes = sorted({(round(r[3] - r[1], 3), round(r[4] - r[2], 3)) for r in rectangles})
        left = min(r[1] for r in rectangles)
        right = max(r[3] for r in rectangles)
        bottom = min(r[2] for r in rectangles)
        top = max(r[4] for r in rectangles)
        print(f"  {name:4} {len(rectangles):4}  {','.join(layers):4} "
              f"{' '.join(f'{w}x{h}' for w, h in sizes[:3])}  x {left:.3f} to {right:.3f}, y {bottom:.3f} to {top:.3f}")

    print("\nclock insertion in the timing views, rise at zero input transition, in ps: corner, pin, least, greatest")
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        for pin, values in sorted(clock_tree(path).items()):
            print(f"  {corner:5} {pin:10} {values.get('min', float('nan')):8.1f} {values.get('max', float('nan')):8.1f}")

    print("\nport budgets count from these clock arrivals, in ps: mode and corner, clock, late, early, register")
    for entry in args.sdc:
        label, _, path = entry.partition("=")
        for clock, pin, late, early in reference_arrivals(path):
            print(f"  {label:11} {clock:9} {late:8.1f} {early:8.1f}  {pin}")

    if args.netlist:
        print("\nscan chains: chain, flops, from and to, inversions between the ports")
        try:
            modules = scan_shift.read_netlists(args.netlist)
            tracer = scan_shift.Tracer(modules, layout_db.read_lef(layout_db.kit_lef_files()))
            top = modules[args.top]
            pairs = zip(reversed(top.bits("scan_out")), reversed(top.bits("scan_in")))
            for chain, (out_bit, in_bit) in enumerate(pairs):
                flops, inversions = tracer.trace(args.top, out_bit, in_bit)
                print(f"  {chain:3} {len(flops):6}  {in_bit} to {out_bit}, {inversions} "
                      f"({'inverted' if inversions % 2 else 'not inverted'})")
        except (scan_shift.NetlistError, layout_db.LayoutError, KeyError, OSError) as error:
            print(f"  unread chains: {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
