#!/usr/bin/env python3
import argparse
import re
import sys


def read_ports(path, module):
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^\s;]+)\s*;")
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = declaration.match(line)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist that holds the level's module")
    parser.add_argument("module", help="name of the level's module")
    parser.add_argument("output", help="harness to write")
    parser.add_argument("--name", default="harness", help="name of the harness module")
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    if not ports:
        print(f"FAIL  no ports of module {args.module} in {args.netlist}")
        return 1
    names = [name for _, _, name in ports]
    lines = [f"module {args.name} ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {args.module} u_block (\n{connections}\n  );", "endmodule", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
