#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import numpy

import layout_db

FUNCTIONS = ("nand2", "nor2", "and2", "or2", "nand3", "nor3", "nand4", "nor4", "inv", "aoi21", "oai21",
             "xor2", "buf", "flop", "tie")
SPARE = re.compile(r"spare_(i\d+)_([a-z0-9]+?)(?:_\d+)?$")


def spares_of(design):
    spares = {}
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            raise layout_db.LayoutError(f"spare cell {name} does not follow spare_<island>_<function>")
        spares[name] = (match.group(1), match.group(2), component)
    return spares


def centre(component, master, units):
    return ((component["x"] / units + master["width"] / 2.0), (component["y"] / units + master["height"] / 2.0))


def used_spares(design, spares, masters):
    """Spares whose output drives a net, as a metal-only stepping leaves them."""
    used = set()
    net_of = {}
    for net, entry in design["nets"].items():
        for instance, pin in entry["connections"]:
            net_of[(instance, pin)] = net
    for name, (_, function, component) in spares.items():
        if function == "tie":
            continue
        master = layout_db.master_of(masters, component["master"])
        for pin, entry in master["pins"].items():
            net = net_of.get((name, pin))
            if entry["direction"] == "OUTPUT" and net is not None and len(design["nets"][net]["connections"]) > 1:
                used.add(name)
    return used


def check_wiring(design, spares, masters, failures):
    """Every spare input sits on its island's tie net, which holds only that island's spares,
    and every spare output other than the tie's is open."""
    net_of = {}
    for net, entry in design["nets"].items():
        for instance, pin in entry["connections"]:
            net_of[(instance, pin)] = net
    for name, (island, function, component) in spares.items():
        tie_net = f"spare_{island}_tie_lo"
        master = layout_db.master_of(masters, component["master"])
        for pin, entry in master["pins"].items():
            if entry["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            wanted_output = function == "tie" and entry["direction"] == "OUTPUT"
            if entry["direction"] == "INPUT" or wanted_output:
                if net != tie_net:
                    failures.append(f"{name}/{pin} is on {net or 'no net'}, not {tie_net}")
            elif net is not None and len(design["nets"][net]["connections"]) > 1:
                failures.append(f"{name}/{pin} drives {net}")
    for net, entry in design["nets"].items():
        match = re.fullmatch(r"spare_(i\d+)_tie_lo", net)
        if not match:
            continue
        strangers = [f"{instance}/{pin}" for instance, pin in entry["connections"]
                     if not instance.startswith(f"spare_{match.group(1)}_")]
        if strangers:
            failures.append(f"{net} reaches {', '.join(strangers[:3])}")


def check_level(name, a0_path, b0_path, limit, low, high, masters, count_used=False, later="B0"):
    failures = []
    lines = []
    designs = {}
    for label, path in (("A0", a0_path), ("B0", b0_path)):
        designs[label] = layout_db.read_def(path, nets=True)
    shown = {"A0": "A0", "B0": later}

    for label, design in designs.items():
        units = design["units"]
        spares = spares_of(design)
        logic = []
        for instance, component in design["components"].items():
            master = layout_db.master_of(masters, component["master"])
            if instance.startswith("spare_") or layout_db.is_physical(component["master"]) \
                    or layout_db.is_macro(master) or not master["class"].startswith("CORE"):
                continue
            if component["x"] is None:
                failures.append(f"{shown[label]}: {instance} is not placed")
                continue
            logic.append(centre(component, master, units))
        if not logic:
            failures.append(f"{shown[label]}: no logic cell")
            continue

        counts = collections.Counter(function for _, function, _ in spares.values())
        islands = {island for island, _, _ in spares.values()}
        share = 100.0 * len(spares) / len(logic)
        lines.append(f"INFO  {name} {shown[label]}: {len(islands)} islands, {len(spares)} spare cells, "
                     f"{share:.2f}% of {len(logic)} logic cells")
        if not low <= share <= high:
            failures.append(f"{shown[label]}: spares are {share:.2f}% of the logic cells, outside {low:g} to {high:g}%")

        cells = numpy.array(logic)
        for function in FUNCTIONS:
            places = [centre(component, layout_db.master_of(masters, component["master"]), units)
                      for _, kind, component in spares.values() if kind == function and component["x"] is not None]
            if not places:
                failures.append(f"{shown[label]}: no spare {function}")
                continue
            worst = 0.0
            for start in range(0, len(cells), 4096):
                block = cells[start:start + 4096]
                distance = numpy.sqrt(((block[:, None, :] - numpy.array(places)[None, :, :]) ** 2).sum(axis=2))
                worst = max(worst, float(distance.min(axis=1).max()))
            verdict = "PASS" if worst <= limit else "FAIL"
            lines.append(f"{verdict}  {name} {shown[label]} {function}: {counts[function]} cells, "
                         f"largest distance from a logic cell {worst:.1f} um (limit {limit:g} um)")
            if verdict == "FAIL":
                failures.append(f"{shown[label]}: a logic cell lies {worst:.1f} um from the nearest spare {function}")

        # A later stepping's used spares are counted and leave the wiring check; every
        # other spare stays tied as placed.
        used = used_spares(design, spares, masters) if count_used and label == "B0" else set()
        if count_used and label == "B0":
            by_function = collections.Counter(spares[spare][1] for spare in used)
            lines.append(f"INFO  {name} {shown[label]}: {len(used)} spare cells used"
                         + (": " + ", ".join(f"{function} {count}" for function, count in sorted(by_function.items()))
                            if used else ""))
        wiring = []
        check_wiring(design, {spare: entry for spare, entry in spares.items() if spare not in used}, masters, wiring)
        failures.extend(f"{shown[label]}: {text}" for text in wiring)

    # places in B0 against A0
    a0 = spares_of(designs["A0"])
    b0 = spares_of(designs["B0"])
    for spare, (_, _, component) in a0.items():
        if spare not in b0:
            failures.append(f"{later}: {spare} was removed")
            continue
        after = b0[spare][2]
        keys = ("master", "status", "x", "y", "orient")
        if any(component[key] != after[key] for key in keys):
            before_text = " ".join(str(component[key]) for key in keys)
            after_text = " ".join(str(after[key]) for key in keys)
            failures.append(f"{later}: {spare} changed from {before_text} to {after_text}")
    for spare in sorted(set(b0) - set(a0)):
        failures.append(f"{later}: {spare} is not in A0")
    unplaced = [spare for spare, (_, _, component) in a0.items() if component["status"] != "FIXED"]
    if unplaced:
        failures.append(f"A0: {len(unplaced)} spare cells are not fixed, such as {unplaced[0]}")
    lines.append(f"INFO  {name}: {len(a0)} spare cells of A0 compared with {later}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "A0_DEF", "B0_DEF", "LIMIT_UM"),
                        help="a level's final A0 and B0 DEFs and its largest distance to a spare")
    parser.add_argument("--share", nargs=2, type=float, default=[1.0, 2.5], metavar=("LOW", "HIGH"),
                        help="allowed spare cells in percent of the placed logic cells")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--count-used", action="store_true",
                        help="count the later layout's wired spares as used instead of failing them")
    parser.add_argument("--later", default="B0", help="stepping of the later layout, for the report")
    args = parser.parse_args()

    status = 0
    try:
        masters = layout_db.read_lef(args.lef or layout_db.kit_lef_files())
    except (layout_db.LayoutError, OSError) as error:
        print(f"FAIL  input: {error}")
        print("spares: FAIL")
        return 1
    for name, a0_path, b0_path, limit in args.level:
        try:
            lines, failures = check_level(name, a0_path, b0_path, float(limit), args.share[0], args.share[1],
                                          masters, args.count_used, args.later)
        except (layout_db.LayoutError, OSError, ValueError) as error:
            lines, failures = [], [f"input: {error}"]
        for line in lines:
            print(line)
        for failure in failures[:20]:
            print(f"FAIL  {name} {failure}")
        if len(failures) > 20:
            print(f"FAIL  {name}: {len(failures) - 20} more")
        status |= bool(failures)
    print(f"spares: {'FAIL' if status else 'PASS'}")
    return 1 if status else 0


if __name__ == "__main__":
    sys.exit(main())
