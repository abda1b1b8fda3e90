#!/usr/bin/env python3
"""A netlist with a functional patch applied, or a copy without some ports."""

import argparse
import json
import re
from pathlib import Path

CELLS = {
    "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2",
    "nand3": "NAND3x1", "nor3": "NOR3x1", "nand4": "NAND4xp75", "nor4": "NOR4xp75",
    "inv": "INVx2", "aoi21": "AOI21x1", "oai21": "OAI21x1", "xor2": "XOR2x1", "buf": "BUFx4",
}

_SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$")


def verilog_name(name):
    if _SIMPLE.match(name):
        return name
    return f"\\{name} "


def find_instance(text, name):
    pattern = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+" + re.escape(verilog_name(name).rstrip()) + r"\s*\(",
                         re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"instance {name}: found {len(matches)} times")
    start = matches[0].start()
    end = text.index(");", start) + 2
    return start, end


def apply_patch(netlist, patch, out, vt):
    text = Path(netlist).read_text()
    patch = json.loads(Path(patch).read_text())
    existing = set(re.findall(r"\.\w+\(\s*([^()\s]+)\s*\)", text))

    # rewired load pins
    for item in patch["rewire"]:
        start, end = find_instance(text, item["instance"])
        block = text[start:end]
        pin = re.compile(r"\.(" + re.escape(item["pin"]) + r")\(\s*([^()]*?)\s*\)")
        found = pin.findall(block)
        if len(found) != 1:
            raise SystemExit(f"{item['instance']}/{item['pin']}: pin found {len(found)} times")
        block = pin.sub(lambda match: f".{match.group(1)}({item['net']})", block)
        text = text[:start] + block + text[end:]

    # new nets, declared ahead of their first use, and gates
    wires = []
    for net in patch["new_nets"]:
        if net in existing:
            raise SystemExit(f"new net {net} exists already")
        wires.append(f" wire {net};\n")
    last = list(re.finditer(r"^[ \t]*(input|output|inout|wire)\b[^;]*;[ \t]*\n", text, re.M))[-1]
    text = text[:last.end()] + "".join(wires) + text[last.end():]
    lines = []
    for gate in patch["gates"]:
        cell = f"{CELLS[gate['function']]}_ASAP7_75t_{vt}"
        pins = ",\n    ".join(f".{pin}({verilog_name(net)})" for pin, net in gate["pins"].items())
        lines.append(f" {cell} {gate['name']} ({pins});")
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    Path(out).write_text(text)


def drop_ports(netlist, out, ports):
    text = Path(netlist).read_text()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name.lstrip("\\").strip() not in ports]
    if len(kept) != len(names) - len(ports):
        raise SystemExit(f"ports {ports} are not all in the module header")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            raise SystemExit(f"output {port}: declared {count} times")
    Path(out).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("patch")
    patch.add_argument("netlist")
    patch.add_argument("patch")
    patch.add_argument("out")
    patch.add_argument("--vt", default="R", choices=("R", "L"))
    drop = commands.add_parser("drop-ports")
    drop.add_argument("netlist")
    drop.add_argument("out")
    drop.add_argument("ports", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "patch":
        apply_patch(arguments.netlist, arguments.patch, arguments.out, arguments.vt)
    else:
        drop_ports(arguments.netlist, arguments.out, arguments.ports)


if __name__ == "__main__":
    main()
