#!/usr/bin/env python3
"""Raise the hold constraints of a characterised timing view.

Every timing group whose timing_type is hold_rising or hold_falling gets MARGIN added to
each value of its rise_constraint and fall_constraint tables, so that the view asks for
that much more hold time at each input than it was characterised with.

With --timer, a file of lines 'PIN rise|fall CLOCK PS' gives the hold constraint that the
timer found at each input, from a port and a clock pin without transition. A hold_rising
table whose first value (both transitions zero) lies under that figure is raised by the
difference as a whole, before the margin. Every hold_rising table of the view must have
its line.

Nothing else in the file changes, apart from one comment after the library line. The view
must state its time unit, hold at least one hold group, and close every group; otherwise
nothing is written and the exit status is 1.

    liberty_hold_margin.py --margin-ps 0 --timer HOLDS.txt IN.lib OUT.lib
"""
import argparse
import re
import sys

TIME_UNITS_PS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
NUMBER = re.compile(r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class ViewError(Exception):
    pass


def depth_change(line):
    # braces inside strings do not occur in these views; comments are skipped
    text = re.sub(r"/\*.*?\*/", "", line)
    text = re.sub(r'"[^"]*"', "", text)
    return text.count("{") - text.count("}")


TABLE = re.compile(r"(((?:rise|fall))_constraint\s*\([^)]*\)\s*\{[^{}]*?values\s*\()(.*?)(\)\s*;)", re.S)

# model values are printed to 0.01 ps
ROUNDING_PS = 0.01


def shift_values(lines, margin, floors=None, tolerance=0.0, raised=None):
    """Shift the numbers of the values() statements of the group's constraint tables.

    floors maps rise and fall to the least first value of that table, in the view's unit."""
    def shift_table(match):
        shift = margin
        if floors is not None:
            first = NUMBER.search(match.group(3))
            if first is None:
                raise ViewError("a hold table has no values")
            below = floors[match.group(2)] - float(first.group(0))
            if below > tolerance:
                shift += below
                raised.append(below)

        def shift_number(number):
            return f"{float(number.group(0)) + shift:.4f}".rstrip("0").rstrip(".")

        strings = re.sub(r'"([^"]*)"', lambda item: '"' + NUMBER.sub(shift_number, item.group(1)) + '"', match.group(3))
        return match.group(1) + strings + match.group(4)

    text, tables = TABLE.subn(shift_table, "".join(lines))
    if tables == 0:
        raise ViewError("a hold group has no constraint values")
    return text.splitlines(keepends=True)


def read_timer(path):
    holds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or words[1] not in ("rise", "fall"):
                raise ViewError(f"{path} line {number} is not 'PIN rise|fall CLOCK PS'")
            try:
                holds[(words[0], words[1], words[2])] = float(words[3])
            except ValueError as error:
                raise ViewError(f"{path} line {number}: '{words[3]}' is no number") from error
    if not holds:
        raise ViewError(f"{path} holds no constraint")
    return holds


def add_margin(text, margin_ps, timer=None):
    lines = text.splitlines(keepends=True)
    unit = None
    for line in lines:
        match = re.match(r'\s*time_unit\s*:\s*"?([0-9a-z]+)"?\s*;', line)
        if match:
            unit = match.group(1)
            break
    if unit is None:
        raise ViewError("the view states no time_unit")
    if unit not in TIME_UNITS_PS:
        raise ViewError(f"time_unit {unit} is not one of {', '.join(TIME_UNITS_PS)}")
    margin = margin_ps / TIME_UNITS_PS[unit]
    tolerance = ROUNDING_PS / TIME_UNITS_PS[unit]

    out = []
    groups = 0
    raised = []
    depth = 0
    index = 0
    stated = False
    pin = None
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = [line]
            level = depth_change(line)
            index += 1
            while level > 0 and index < len(lines):
                group.append(lines[index])
                level += depth_change(lines[index])
                index += 1
            if level != 0:
                raise ViewError("a timing group is not closed")
            if any(re.match(r"\s*timing_type\s*:\s*hold_(rising|falling)\s*;", item) for item in group):
                floors = None
                if timer is not None and any(re.match(r"\s*timing_type\s*:\s*hold_rising\s*;", item) for item in group):
                    related = next((found.group(1) for item in group
                                    for found in [re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', item)] if found), None)
                    floors = {}
                    for edge in ("rise", "fall"):
                        if (pin, edge, related) not in timer:
                            raise ViewError(f"the timer gives no {edge} hold for {pin} against {related}")
                        floors[edge] = timer[(pin, edge, related)] / TIME_UNITS_PS[unit]
                group = shift_values(group, margin, floors, tolerance, raised)
                groups += 1
            out.extend(group)
            continue
        depth += depth_change(line)
        out.append(line)
        if not stated and re.match(r"\s*library\s*\(", line):
            floor = ", raised to the timer's constraint where under it" if timer is not None else ""
            out.append(f"  /* hold constraints include a margin of {margin_ps:g} ps{floor}, added after characterisation */\n")
            stated = True
        index += 1
    if depth != 0:
        raise ViewError("the library's groups are not closed")
    if not stated:
        raise ViewError("no library group")
    if groups == 0:
        raise ViewError("the view has no hold_rising or hold_falling group")
    return "".join(out), groups, [value * TIME_UNITS_PS[unit] for value in raised]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--margin-ps", type=float, required=True)
    parser.add_argument("--timer")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    if args.margin_ps < 0:
        print("FAIL  the margin must not be negative", file=sys.stderr)
        return 1
    try:
        timer = read_timer(args.timer) if args.timer else None
        with open(args.input) as handle:
            text, groups, raised = add_margin(handle.read(), args.margin_ps, timer)
    except (OSError, ViewError) as error:
        print(f"FAIL  {args.input}: {error}", file=sys.stderr)
        return 1
    with open(args.output + ".new", "w") as handle:
        handle.write(text)
    import os
    os.replace(args.output + ".new", args.output)
    print(f"{args.output}: {groups} hold groups, {args.margin_ps:g} ps added")
    if timer is not None:
        largest = f", up to {max(raised):.2f} ps" if raised else ""
        print(f"{args.output}: {len(raised)} hold tables raised to the timer's constraint{largest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
