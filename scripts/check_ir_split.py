#!/usr/bin/env python3
import argparse
import json
import sys


def ir_drop(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ValueError("the report has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"the ir check did not run ({check.get('status')})")
    value = check.get("figures", {}).get("ir_drop_pct")
    if value is None:
        value = report.get("figures", {}).get("ir_drop_pct")
    # a check's figures carry their value in a table when the run records them
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise ValueError("the report has no figure ir_drop_pct")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--total", type=float, default=3.0, help="limit on the sum in percent")
    parser.add_argument("levels", nargs="+", help="NAME=REPORT_JSON=LIMIT_PCT")
    args = parser.parse_args()

    failures = 0
    total = 0.0
    complete = True
    for level in args.levels:
        try:
            name, path, limit = level.split("=")
            limit = float(limit)
        except ValueError:
            print(f"FAIL  argument {level}: expected NAME=REPORT_JSON=LIMIT_PCT")
            failures += 1
            complete = False
            continue
        try:
            drop = ir_drop(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {name}: {path}: {error}")
            failures += 1
            complete = False
            continue
        total += drop
        verdict = "PASS" if drop <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {name}: static drop {drop:.2f}% (its share {limit:.1f}%)")

    if complete:
        verdict = "PASS" if total <= args.total else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  sum: {total:.2f}% (limit {args.total:.1f}%)")
    else:
        print("FAIL  sum: not formed, a level's figure is missing")
    print(f"ir split: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
