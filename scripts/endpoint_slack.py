#!/usr/bin/env python3
"""Worst sign-off slack at groups of register endpoints, read from a sign-off run's timing facts.

Setup comes from the slow corner and hold from the fast one of the functional mode. Each
group is NAME=PATTERN[,PATTERN...] over the endpoint pin names, with * and ? as wildcards. A group
that matches no endpoint fails.
"""
import argparse
import fnmatch
import os
import sys


def read_slack(path, kind):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] == kind:
                rows.append((float(fields[4]) * 1000.0, fields[5]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("groups", nargs="+", help="NAME=PATTERN[,PATTERN...]")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    try:
        setup = read_slack(os.path.join(arguments.run, "timing", arguments.mode, "SS", "sta.tsv"), "setup")
        hold = read_slack(os.path.join(arguments.run, "timing", arguments.mode, "FF", "sta.tsv"), "hold")
    except (OSError, IndexError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if not setup or not hold:
        print("FAIL: no setup or hold slack in the run's timing facts")
        return 1
    status = 0
    for group in arguments.groups:
        name, _, patterns = group.partition("=")
        # brackets in names are literal; only * and ? are wildcards
        patterns = [pattern.replace("[", "[[]").replace("]", "[]]").replace("[[[]]", "[[]")
                    for pattern in patterns.split(",")]
        found = []
        for label, rows in (("setup", setup), ("hold", hold)):
            matched = [(slack, pin) for slack, pin in rows if any(fnmatch.fnmatchcase(pin, p) for p in patterns)]
            found.append(min(matched) if matched else None)
        if None in found:
            print(f"FAIL: {name}: no endpoint matches {patterns}")
            status = 1
            continue
        (setup_slack, setup_pin), (hold_slack, hold_pin) = found
        print(f"{name}\t{setup_slack:.1f}\t{hold_slack:.1f}\t{setup_pin}\t{hold_pin}")
    return status


if __name__ == "__main__":
    sys.exit(main())
