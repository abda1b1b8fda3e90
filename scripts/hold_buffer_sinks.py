#!/usr/bin/env python3
"""Where a level's hold buffers sit: each chain of hold buffers (cells named holdN) is
followed from the pin that drives it to the pins it ends on, and its buffers and their
area are counted by the kind of start and of end.

Kinds: port, partition (a hardened block's pin), register file, a flop's D or SI pin
(with the first level of the flop's name), flop (a flop's output), logic. A chain that ends on pins of several
kinds is counted once under each end, with its buffers shared out evenly.

hold_buffer_sinks.py --lef LEF... --def DEF [--def DEF ...]
"""
import argparse
import collections
import re
import sys

import layout_db

HOLD_NAME = re.compile(r"hold\d+")


def output_pin(masters, master_name, pin):
    master = masters.get(master_name)
    if master is None or pin not in master["pins"]:
        raise layout_db.LayoutError(f"pin {master_name}/{pin} is in no LEF read")
    return master["pins"][pin]["direction"] == "OUTPUT"


def kind(design, masters, inst, pin):
    if inst == "PIN":
        return "port"
    master_name = design["components"][inst]["master"]
    master = masters[master_name]
    if master_name.startswith("fakeregfile"):
        return "register file"
    if layout_db.is_macro(master):
        return "partition"
    if master_name.startswith(("SDF", "DFF")):
        if pin in ("D", "SI"):
            first = re.split(r"[.\\[]", inst.lstrip("\\"))[0]
            return f"flop {pin} ({first})"
        return "flop"
    return "logic"


def analyse(path, masters):
    design = layout_db.read_def(path, nets=True)
    components = design["components"]
    driver_of = {}
    loads_of = {}
    for net, record in design["nets"].items():
        loads = []
        for inst, pin in record["connections"]:
            if inst == "PIN":
                if design["pins"].get(pin) is None:
                    continue
                # an input port drives its net, an output port loads it; read by name below
                loads.append((inst, pin))
                continue
            if output_pin(masters, components[inst]["master"], pin):
                driver_of[net] = (inst, pin)
            else:
                loads.append((inst, pin))
        loads_of[net] = loads
    out_net = {}
    in_net = {}
    for net, record in design["nets"].items():
        for inst, pin in record["connections"]:
            if inst != "PIN" and HOLD_NAME.fullmatch(inst):
                if output_pin(masters, components[inst]["master"], pin):
                    out_net[inst] = net
                else:
                    in_net[inst] = net
    holds = [name for name in components if HOLD_NAME.fullmatch(name)]
    seen = set()
    chains = []
    for name in holds:
        if name in seen:
            continue
        # walk up to the chain's head
        head = name
        while True:
            driver = driver_of.get(in_net.get(head))
            if driver and HOLD_NAME.fullmatch(driver[0]):
                head = driver[0]
            else:
                break
        start_net = in_net[head]
        driver = driver_of.get(start_net)
        # walk down over every hold buffer below the head
        members = []
        ends = []
        stack = [head]
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            members.append(cell)
            for inst, pin in loads_of.get(out_net[cell], []):
                if inst != "PIN" and HOLD_NAME.fullmatch(inst):
                    stack.append(inst)
                else:
                    ends.append((inst, pin))
        if driver is None:
            start = "port"
        else:
            start = kind(design, masters, *driver)
        area = sum(masters[components[c]["master"]]["width"] * masters[components[c]["master"]]["height"]
                   for c in members)
        chains.append((start, sorted({kind(design, masters, *end) for end in ends}), len(members), area))
    return chains, len(holds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="defs", action="append", required=True)
    args = parser.parse_args()
    try:
        masters = layout_db.read_lef(args.lef)
        for path in args.defs:
            chains, count = analyse(path, masters)
            table = collections.defaultdict(lambda: [0, 0.0, 0])
            for start, ends, members, area in chains:
                if not ends:
                    ends = ["none"]
                for end in ends:
                    row = table[(start, end)]
                    row[0] += members / len(ends)
                    row[1] += area / len(ends)
                    row[2] += 1
            counted = sum(members for _, _, members, _ in chains)
            if counted != count:
                raise layout_db.LayoutError(f"{path}: {counted} buffers in chains of {count}")
            print(f"{path}: {count} hold buffers in {len(chains)} chains, "
                  f"{sum(area for *_, area in chains):.2f} um2")
            for (start, end), (members, area, number) in sorted(table.items(), key=lambda item: -item[1][1]):
                print(f"  {start:28s} -> {end:40s} {number:6d} chains {members:8.1f} buffers {area:8.2f} um2")
    except (layout_db.LayoutError, OSError, KeyError) as error:
        print(f"hold buffer sinks: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
