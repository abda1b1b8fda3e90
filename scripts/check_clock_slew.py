#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from check_flat_timing import ReportError, read_report

PARTITION = re.compile(r"^(u_part\d+)/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=80.0, help="clock path slew limit in ps")
    parser.add_argument("--top-name", default="kratie_mro", help="level of the pins outside a partition copy")
    parser.add_argument("reports", nargs="+", help="one report of scripts/flat_timing.tcl for each mode and corner")
    args = parser.parse_args()

    failures = 0
    for path in args.reports:
        try:
            report = read_report(path)
        except ReportError as error:
            failures += 1
            print(f"FAIL  {error}")
            continue
        name = f"{report['mode']}/{report['corner']}"
        if report["clock_pins"] == 0 or not report["slews"]:
            failures += 1
            print(f"FAIL  {name}: no clock pin found")
            continue
        levels = collections.defaultdict(list)
        for pin, slew in report["slews"]:
            match = PARTITION.match(pin)
            levels[match.group(1) if match else args.top_name].append((slew, pin))
        for level in sorted(levels):
            pins = levels[level]
            worst, worst_pin = max(pins)
            over = sum(1 for slew, _ in pins if slew > args.limit)
            failures += over > 0
            print(f"{'FAIL' if over else 'PASS'}  {name} {level}: {len(pins)} clock pins, worst {worst:.1f} ps "
                  f"at {worst_pin}, {over} over {args.limit:.0f} ps")
    print(f"clock slew: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
