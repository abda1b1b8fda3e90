#!/usr/bin/env python3
import argparse
import sys

import layout_db


def utilization(path, masters):
    design = layout_db.read_def(path)
    used = 0.0
    logic = 0
    spares = 0
    spare_area = 0.0
    for name, component in design["components"].items():
        master = layout_db.master_of(masters, component["master"])
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        area = master["width"] * master["height"]
        used += area
        if name.startswith("spare_"):
            spares += 1
            spare_area += area
        elif not layout_db.is_physical(component["master"]) and master["class"].startswith("CORE"):
            logic += 1
    core = layout_db.core_area_um2(design)
    return 100.0 * used / core, core, (logic, spares, spare_area)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--final", required=True, help="final DEF of the same level")
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--band", type=float, default=2.0)
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()

    failures = 0
    try:
        masters = layout_db.read_lef(args.lef or layout_db.kit_lef_files())
        start, core, _ = utilization(args.floorplan, masters)
        final, final_core, (logic, spares, spare_area) = utilization(args.final, masters)
    except (layout_db.LayoutError, OSError, ValueError) as error:
        print(f"FAIL  input: {error}")
        print("utilization: FAIL")
        return 1

    low = args.target - args.band
    high = args.target + args.band
    verdict = "PASS" if low <= start <= high else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  floorplan: {start:.1f}% of {core:.0f} um2 (cells, taps and macros), "
          f"starting figure {args.target:.0f}%, allowed {low:.0f} to {high:.0f}%")
    print(f"INFO  final: {final:.1f}% of {final_core:.0f} um2, {final - start:+.1f} points from the floorplan")
    print(f"INFO  final cells: {logic} logic cells, and apart from them {spares} spare cells "
          f"({spare_area:.1f} um2, {100.0 * spare_area / final_core:.2f}% of the core)")
    if abs(final_core - core) > 0.01 * core:
        failures += 1
        print(f"FAIL  core: the final core ({final_core:.0f} um2) is not the floorplan's ({core:.0f} um2)")
    print(f"utilization: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
