#!/usr/bin/env python3
import argparse
import sys

import layout_db

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
HOLD_CELLS = ("BUF", "HB")


def clock_tree(design, masters, clocks):
    pin_net = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            pin_net[(instance, pin)] = net_name
    frontier = [design["pins"][port] for port in clocks if port in design["pins"]]
    if not frontier:
        raise layout_db.LayoutError(f"none of the clock ports {', '.join(clocks)} is in the layout")
    seen_nets = set(frontier)
    tree = set()
    while frontier:
        net = design["nets"].get(frontier.pop())
        if net is None:
            continue
        for instance, pin in net["connections"]:
            if instance == "PIN" or instance in tree:
                continue
            master_name = design["components"][instance]["master"]
            master = layout_db.master_of(masters, master_name)
            if layout_db.is_macro(master) or master_name.startswith(SEQUENTIAL):
                continue
            if master["pins"].get(pin, {}).get("direction") != "INPUT":
                continue
            tree.add(instance)
            for output, attributes in master["pins"].items():
                if attributes["direction"] == "OUTPUT" and (instance, output) in pin_net:
                    next_net = pin_net[(instance, output)]
                    if next_net not in seen_nets:
                        seen_nets.add(next_net)
                        frontier.append(next_net)
    return tree


def logic_cells(design, masters):
    return {name: component for name, component in design["components"].items()
            if not layout_db.is_physical(component["master"])
            and not layout_db.is_macro(layout_db.master_of(masters, component["master"]))}


def area(masters, master_name):
    master = layout_db.master_of(masters, master_name)
    return master["width"] * master["height"]


def same_place(first, second):
    return (first["master"], first["x"], first["y"], first["orient"]) == \
        (second["master"], second["x"], second["y"], second["orient"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the routed A0 database")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_bm"])
    parser.add_argument("--changed-pct", type=float, default=3.0)
    parser.add_argument("--move-um", type=float, default=2.0)
    parser.add_argument("--hold-area-pct", type=float, default=8.0)
    args = parser.parse_args()

    try:
        masters = layout_db.read_lef(args.lef or layout_db.kit_lef_files())
        start = layout_db.read_def(args.start, nets=True)
        eco = layout_db.read_def(args.eco, nets=True)
        start_tree = clock_tree(start, masters, args.clocks)
        eco_tree = clock_tree(eco, masters, args.clocks)
        start_cells = logic_cells(start, masters)
        eco_cells = logic_cells(eco, masters)
        eco_area = sum(area(masters, cell["master"]) for cell in eco_cells.values())
    except (layout_db.LayoutError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  input: {error}")
        print("eco limits: FAIL")
        return 1
    failures = 0

    # added and resized cells
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    resized = sorted(name for name in set(start_cells) & set(eco_cells)
                     if start_cells[name]["master"] != eco_cells[name]["master"])
    changed = 100.0 * (len(added) + len(resized)) / len(start_cells)
    verdict = "PASS" if changed <= args.changed_pct else "FAIL"
    failures += verdict == "FAIL"
    spares = sum(name.startswith("spare_") for name in start_cells)
    print(f"{verdict}  changed: {len(added)} added and {len(resized)} resized of {len(start_cells)} cells "
          f"({len(start_cells) - spares} logic and {spares} spare), {changed:.2f}% (limit {args.changed_pct:.0f}%)")
    print(f"INFO  removed: {len(removed)} cells" + (f", first {removed[0]}" if removed else ""))

    # movement of cells that both layouts hold
    scale = start["units"]
    worst = (0.0, "")
    moved = []
    for name in set(start_cells) & set(eco_cells):
        before = start_cells[name]
        after = eco_cells[name]
        if before["x"] is None or after["x"] is None:
            continue
        distance = max(abs(after["x"] - before["x"]), abs(after["y"] - before["y"])) / scale
        worst = max(worst, (distance, name))
        if distance > args.move_um:
            moved.append(name)
    verdict = "FAIL" if moved else "PASS"
    failures += bool(moved)
    print(f"{verdict}  moved: {len(moved)} cells over {args.move_um:g} um, largest move {worst[0]:.3f} um"
          + (f" ({worst[1]})" if worst[1] else ""))

    # clock tree and macros
    tree_changes = sorted(name for name in start_tree | eco_tree
                          if name not in start_tree or name not in eco_tree
                          or not same_place(start["components"][name], eco["components"][name]))
    verdict = "FAIL" if tree_changes else "PASS"
    failures += bool(tree_changes)
    print(f"{verdict}  clock tree: {len(start_tree)} cells, {len(tree_changes)} added, removed, resized or moved"
          + (f", first {tree_changes[0]}" if tree_changes else ""))

    start_macros = {name for name, component in start["components"].items()
                    if layout_db.is_macro(layout_db.master_of(masters, component["master"]))}
    eco_macros = {name for name, component in eco["components"].items()
                  if layout_db.is_macro(layout_db.master_of(masters, component["master"]))}
    macro_changes = sorted(name for name in start_macros | eco_macros
                           if name not in start_macros or name not in eco_macros
                           or not same_place(start["components"][name], eco["components"][name]))
    verdict = "FAIL" if macro_changes else "PASS"
    failures += bool(macro_changes)
    print(f"{verdict}  macros: {len(start_macros)} macros, {len(macro_changes)} changed"
          + (f", first {macro_changes[0]}" if macro_changes else ""))

    # Every added buffer and delay cell is counted as a hold buffer, because the layout
    # alone does not tell which path a buffer was added for.
    hold_cells = [name for name in added if eco_cells[name]["master"].startswith(HOLD_CELLS)]
    hold_area = sum(area(masters, eco_cells[name]["master"]) for name in hold_cells)
    share = 100.0 * hold_area / eco_area
    verdict = "PASS" if share < args.hold_area_pct else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  hold buffers: {len(hold_cells)} added buffers and delay cells, {hold_area:.2f} um2, "
          f"{share:.2f}% of {eco_area:.0f} um2 of cells (limit {args.hold_area_pct:.0f}%)")

    print(f"eco limits: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
