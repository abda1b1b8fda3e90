#!/usr/bin/env python3
import argparse
import math
import sys


class ReportError(Exception):
    pass


def read_report(path):
    report = {"path": path, "ports": {}, "unloaded": [], "unannotated_drivers": [], "sdc_warning_lines": []}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"missing report {path}") from error
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path} is incomplete, the session stopped early")
    for line in lines[:-1]:
        words = line.split()
        key = words[0] if words else ""
        if key == "design" and len(words) == 2:
            report["design"] = words[1]
        elif key == "unannotated" and len(words) == 2:
            if words[1] == "unread":
                raise ReportError(f"{path}: the parasitic annotation report was not understood")
            report["unannotated"] = int(words[1])
        elif key == "unannotated_driver":
            report["unannotated_drivers"].append(" ".join(words[1:]))
        elif key == "sdc_warning":
            report["sdc_warning_lines"].append(" ".join(words[1:]))
        elif key == "sdc_warnings" and len(words) == 2:
            report["sdc_warnings"] = int(words[1])
        elif key in ("clock", "constant"):
            continue
        elif key == "unloaded" and len(words) == 2:
            report["unloaded"].append(words[1])
        elif key == "port" and len(words) == 6:
            name, direction, setup, hold, kind = words[1:]
            report["ports"][name] = (direction, to_slack(setup, line), to_slack(hold, line), kind)
        else:
            raise ReportError(f"{path}: unread line '{line}'")
    for key in ("design", "sdc_warnings"):
        if key not in report:
            raise ReportError(f"{path}: no {key}")
    if not report["ports"]:
        raise ReportError(f"{path}: no ports")
    return report


def to_slack(text, line):
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError as error:
        raise ReportError(f"unread line '{line}'") from error


def label(path):
    return path.rsplit("/", 1)[-1].removesuffix(".txt")


# netlist, Liberty, parasitics and constraints together
def check_reports(paths):
    failures = 0
    for path in paths:
        try:
            report = read_report(path)
        except ReportError as error:
            print(f"FAIL  {error}")
            failures += 1
            continue
        problems = []
        if "unannotated" not in report:
            problems.append("no parasitics were read")
        elif report["unannotated"]:
            problems.append(f"{report['unannotated']} unannotated drivers: {' '.join(report['unannotated_drivers'][:5])}")
        if report["sdc_warnings"]:
            problems.append(f"{report['sdc_warnings']} warnings from the constraints: {'; '.join(report['sdc_warning_lines'][:3])}")
        open_ports = sorted(name for name, (_, setup, _, _) in report["ports"].items() if math.isinf(setup))
        if open_ports:
            problems.append(f"{len(open_ports)} unconstrained ports: {' '.join(open_ports[:8])}")
        if problems:
            failures += 1
            for problem in problems:
                print(f"FAIL  {label(path)}: {problem}")
        else:
            unloaded = (f", {len(report['unloaded'])} inputs drive nothing: {' '.join(report['unloaded'][:8])}"
                        if report["unloaded"] else "")
            print(f"PASS  {label(path)}: every driver annotated, every constraint matched, "
                  f"{len(report['ports'])} ports constrained{unloaded}")
    return failures


# the level's timing view against the flat layout
def compare(pairs, optimism, pessimism):
    failures = 0
    for flat_path, view_path in pairs:
        try:
            flat = read_report(flat_path)
            view = read_report(view_path)
        except ReportError as error:
            print(f"FAIL  {error}")
            failures += 1
            continue
        name = label(view_path)
        problems = []
        widest = {"optimism": (0.0, ""), "pessimism": (0.0, "")}
        bounds = []
        compared = 0
        for port, (_, flat_setup, flat_hold, kind) in sorted(flat["ports"].items()):
            if port not in view["ports"]:
                problems.append(f"{port} is no pin of the view")
                continue
            _, view_setup, view_hold, _ = view["ports"][port]
            if kind == "bound":
                if math.isinf(flat_setup) or math.isinf(view_setup):
                    problems.append(f"{port}: bound without a path (flat {flat_setup}, view {view_setup})")
                else:
                    bounds.append(f"{port} {flat_setup:.1f} flat, {view_setup:.1f} view")
                continue
            compared += 1
            for check, flat_slack, view_slack in (("setup", flat_setup, view_setup), ("hold", flat_hold, view_hold)):
                if math.isinf(flat_slack) and math.isinf(view_slack):
                    continue
                if math.isinf(flat_slack) != math.isinf(view_slack):
                    problems.append(f"{port} {check}: {flat_slack} flat, {view_slack} in the view")
                    continue
                difference = view_slack - flat_slack
                if difference > widest["optimism"][0]:
                    widest["optimism"] = (difference, f"{port} {check}")
                if -difference > widest["pessimism"][0]:
                    widest["pessimism"] = (-difference, f"{port} {check}")
                if difference > optimism:
                    problems.append(f"{port} {check}: the view gives {difference:.2f} ps more slack than the layout")
                elif -difference > pessimism:
                    problems.append(f"{port} {check}: the view gives {-difference:.2f} ps less slack than the layout")
        for line in bounds:
            print(f"INFO  {name}: bound without clock latency, not held to the tolerance: {line}")
        summary = (f"{compared} ports, the view at most {widest['optimism'][0]:.2f} ps above ({widest['optimism'][1] or '-'}) "
                   f"and {widest['pessimism'][0]:.2f} ps below ({widest['pessimism'][1] or '-'}) the layout")
        if problems:
            failures += 1
            for problem in problems[:20]:
                print(f"FAIL  {name}: {problem}")
            if len(problems) > 20:
                print(f"FAIL  {name}: and {len(problems) - 20} more")
            print(f"INFO  {name}: {summary}")
        else:
            print(f"PASS  {name}: {summary}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="check and configuration for the verdict line")
    commands = parser.add_subparsers(dest="command", required=True)
    reports = commands.add_parser("reports", help="reports of the level's own sessions, one a mode and corner")
    reports.add_argument("paths", nargs="+")
    views = commands.add_parser("views", help="pairs of flat and view reports, one pair a corner")
    views.add_argument("--optimism", type=float, required=True, help="ps that the view may give above the layout")
    views.add_argument("--pessimism", type=float, required=True, help="ps that the view may give below the layout")
    views.add_argument("paths", nargs="+", help="FLAT VIEW FLAT VIEW ...")
    args = parser.parse_args()

    if args.command == "reports":
        failures = check_reports(args.paths)
    else:
        if len(args.paths) % 2:
            print("FAIL  reports must come in pairs of flat and view")
            failures = 1
        else:
            failures = compare(list(zip(args.paths[0::2], args.paths[1::2])), args.optimism, args.pessimism)
    print(f"{args.name}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
