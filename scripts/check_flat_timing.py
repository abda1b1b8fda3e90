#!/usr/bin/env python3
import argparse
import sys


class ReportError(Exception):
    pass


def read_report(path):
    values = {"slews": []}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"missing report {path}") from error
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path} is incomplete, the session stopped early")
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "slew" and len(words) == 3:
            values["slews"].append((words[1], to_number(words[2], line)))
        elif words[0] == "unannotated_driver" and len(words) == 2:
            values.setdefault("unannotated_drivers", []).append(words[1])
        elif words[0] in ("mode", "corner") and len(words) == 2:
            values[words[0]] = words[1]
        elif words[0] == "unannotated" and len(words) == 2:
            if words[1] == "unread":
                raise ReportError(f"{path}: the parasitic annotation report was not understood")
            values["unannotated"] = int(words[1])
        elif len(words) == 2:
            values[words[0]] = to_number(words[1], line)
        else:
            raise ReportError(f"{path}: unread line '{line}'")
    for key in ("mode", "corner", "unannotated", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "clock_pins"):
        if key not in values:
            raise ReportError(f"{path}: no {key}")
    return values


def to_number(text, line):
    try:
        return float(text)
    except ValueError as error:
        raise ReportError(f"unread line '{line}'") from error


def main():
    parser = argparse.ArgumentParser()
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
        met = report["setup_wns"] >= 0 and report["hold_wns"] >= 0
        annotated = report["unannotated"] == 0
        failures += not (met and annotated)
        first = report.get("unannotated_drivers", ["?"])[0]
        note = "" if annotated else f", {report['unannotated']} loaded drivers without parasitics, first {first}"
        print(f"{'PASS' if met and annotated else 'FAIL'}  {name}: setup WNS {report['setup_wns']:.1f} ps, "
              f"TNS {report['setup_tns']:.1f} ps, hold WNS {report['hold_wns']:.1f} ps, "
              f"TNS {report['hold_tns']:.1f} ps{note}")
    print(f"flat timing: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
