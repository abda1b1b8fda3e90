#!/usr/bin/env python3
"""Add a hold margin to a characterised timing view.

Every timing group whose timing_type is hold_rising or hold_falling gets MARGIN added to
each value of its rise_constraint and fall_constraint tables, so that the view asks for
that much more hold time at each input than it was characterised with. Nothing else in
the file changes, apart from one comment after the library line that states the margin.

The view must state its time unit, hold at least one hold group, and close every group;
otherwise nothing is written and the exit status is 1.

    liberty_hold_margin.py --margin-ps 5 IN.lib OUT.lib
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


TABLE = re.compile(r"((?:rise|fall)_constraint\s*\([^)]*\)\s*\{[^{}]*?values\s*\()(.*?)(\)\s*;)", re.S)


def shift_values(lines, margin):
    """Shift the numbers of the values() statements of the group's constraint tables."""
    def shift_number(match):
        return f"{float(match.group(0)) + margin:.4f}".rstrip("0").rstrip(".")

    def shift_table(match):
        strings = re.sub(r'"([^"]*)"', lambda item: '"' + NUMBER.sub(shift_number, item.group(1)) + '"', match.group(2))
        return match.group(1) + strings + match.group(3)

    text, tables = TABLE.subn(shift_table, "".join(lines))
    if tables == 0:
        raise ViewError("a hold group has no constraint values")
    return text.splitlines(keepends=True)


def add_margin(text, margin_ps):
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

    out = []
    groups = 0
    depth = 0
    index = 0
    stated = False
    while index < len(lines):
        line = lines[index]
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
                group = shift_values(group, margin)
                groups += 1
            out.extend(group)
            continue
        depth += depth_change(line)
        out.append(line)
        if not stated and re.match(r"\s*library\s*\(", line):
            out.append(f"  /* hold constraints include a margin of {margin_ps:g} ps, added after characterisation */\n")
            stated = True
        index += 1
    if depth != 0:
        raise ViewError("the library's groups are not closed")
    if not stated:
        raise ViewError("no library group")
    if groups == 0:
        raise ViewError("the view has no hold_rising or hold_falling group")
    return "".join(out), groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--margin-ps", type=float, required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    if args.margin_ps < 0:
        print("FAIL  the margin must not be negative", file=sys.stderr)
        return 1
    try:
        with open(args.input) as handle:
            text, groups = add_margin(handle.read(), args.margin_ps)
    except (OSError, ViewError) as error:
        print(f"FAIL  {args.input}: {error}", file=sys.stderr)
        return 1
    with open(args.output + ".new", "w") as handle:
        handle.write(text)
    import os
    os.replace(args.output + ".new", args.output)
    print(f"{args.output}: {groups} hold groups, {args.margin_ps:g} ps added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
