#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

import layout_db

SCAN_FLOPS = ("SDFH", "SDFL")
SPARE_PREFIX = "spare_"
PASS_CELLS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SHIFT_PERIOD_PS = 10000
CHECKED_BITS = 64


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    return [statement for statement in statements if statement]


def name_token(text):
    match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(.*)$", text, re.S)
    if not match:
        raise NetlistError(f"unread text '{text[:60]}'")
    return match.group(1), match.group(2)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise NetlistError(f"{self.name}: unread concatenation {expression[:60]}")
            bits = []
            for part in split_top_level(expression[1:-1]):
                bits.extend(self.bits(part))
            return bits
        constant = re.match(r"^(\d+)'[bB]([01xzXZ_]+)$", expression)
        if constant:
            digits = constant.group(2).replace("_", "")
            return [f"const{digit.lower()}" for digit in digits.rjust(int(constant.group(1)), digits[0])]
        name, rest = name_token(expression)
        rest = rest.strip()
        if not rest:
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        select = re.match(r"^\[(\d+)(?::(\d+))?\]$", rest)
        if not select:
            raise NetlistError(f"{self.name}: unread select {expression[:60]}")
        high = int(select.group(1))
        low = int(select.group(2)) if select.group(2) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def split_top_level(text):
    parts = []
    depth = 0
    current = []
    for character in text:
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        depth += character in "({"
        depth -= character in ")}"
        current.append(character)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing netlist {path}")
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            modules[module.name] = module
            header, _, body = match.group(2).partition(";")
            module.ports = [name_token(port)[0] for port in split_top_level(header.strip().strip("()"))]
            for statement in split_statements(body):
                read_statement(module, statement)
    return modules


def read_statement(module, statement):
    keyword = statement.split(None, 1)[0]
    if keyword in ("input", "output", "inout", "wire"):
        rest = statement[len(keyword):].strip()
        width = None
        range_match = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", rest, re.S)
        if range_match:
            width = (int(range_match.group(1)), int(range_match.group(2)))
            rest = range_match.group(3)
        for name in split_top_level(rest):
            name = name_token(name)[0]
            if width:
                module.widths[name] = width
            if keyword != "wire":
                module.directions[name] = keyword
    elif keyword == "assign":
        left, _, right = statement[len(keyword):].partition("=")
        for target, source in zip(module.bits(left), module.bits(right)):
            module.aliases[target] = source
    else:
        cell, rest = name_token(statement)
        instance, rest = name_token(rest)
        rest = rest.strip()
        if not (rest.startswith("(") and rest.endswith(")")):
            raise NetlistError(f"{module.name}: unread statement '{statement[:80]}'")
        pins = {}
        for connection in split_top_level(rest[1:-1]):
            pin_match = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if not pin_match:
                raise NetlistError(f"{module.name}: unread connection '{connection[:60]}'")
            pins[pin_match.group(1)] = module.bits(pin_match.group(2))
        module.instances.append((cell, instance, pins))


class Tracer:
    def __init__(self, modules, masters):
        self.modules = modules
        self.masters = masters
        self.drivers = {}
        self.cache = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for cell, instance, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                outputs = {port for port, direction in child.directions.items() if direction == "output"}
            else:
                master = layout_db.master_of(self.masters, cell)
                outputs = {pin for pin, attributes in master["pins"].items() if attributes["direction"] == "OUTPUT"}
            for pin, bits in pins.items():
                if pin in outputs:
                    for offset, bit in enumerate(bits):
                        drivers[bit] = (cell, instance, pin, offset, pins)
        self.drivers[module.name] = drivers
        return drivers

    def resolve(self, module, bit):
        seen = set()
        while bit in module.aliases and bit not in seen:
            seen.add(bit)
            bit = module.aliases[bit]
        return bit

    def trace(self, module_name, out_bit, in_bit):
        key = (module_name, out_bit, in_bit)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        bit = self.resolve(module, out_bit)
        target = self.resolve(module, in_bit)
        while bit != target:
            if bit not in drivers:
                raise NetlistError(f"{module_name}: {bit} has no driver, the chain is cut there")
            cell, instance, pin, offset, pins = drivers[bit]
            if cell in self.modules:
                child = self.modules[cell]
                port_bits = child.bits(pin)
                chain_out = port_bits[offset]
                chain_in = chain_out.replace("scan_out", "scan_in")
                child_flops, child_inversions = self.trace(cell, chain_out, chain_in)
                flops = [f"{instance}/{flop}" for flop in child_flops] + flops
                inversions += child_inversions
                input_bits = pins.get("scan_in", [])
                input_index = child.bits("scan_in").index(chain_in)
                bit = self.resolve(module, input_bits[input_index])
            elif cell.startswith(SCAN_FLOPS):
                flops.insert(0, instance)
                inversions += pin == "QN"
                bit = self.resolve(module, pins["SI"][0])
            elif cell.startswith(PASS_CELLS) or cell.startswith(INVERTERS):
                inversions += cell.startswith(INVERTERS)
                bit = self.resolve(module, pins["A"][0])
            else:
                raise NetlistError(f"{module_name}: {bit} is driven by {instance} ({cell}), not by a scan flop")
            if len(flops) > 100000:
                raise NetlistError(f"{module_name}: the chain from {out_bit} loops")
        self.cache[key] = (flops, inversions)
        return flops, inversions


def scan_flops(modules, top):
    found = []
    for cell, instance, pins in modules[top].instances:
        if cell in modules:
            found.extend(f"{instance}/{flop}" for flop in scan_flops(modules, cell))
        elif cell.startswith(SCAN_FLOPS):
            found.append(instance)
    return found


def flow_home():
    if not os.environ.get("FLOW_HOME"):
        raise NetlistError("FLOW_HOME is not set")
    return os.environ["FLOW_HOME"]


def model_files(cells, folder):
    stdcell = os.path.join(flow_home(), "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(stdcell, "empty.v")]
    if len(sources) < 6:
        raise NetlistError(f"the kit's cell models are missing from {stdcell}")
    files = list(sources)
    flavours = sorted({match.group(1) for cell in cells
                       for match in [layout_db.VT_SUFFIX.search(cell)] if match and match.group(1) != "R"})
    for flavour in flavours:
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            target = os.path.join(folder, f"{flavour}_{os.path.basename(source)}")
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(target)
    return files


def write_bench(path, top, module, chains, seed):
    inputs = {port: module.bits(port) for port, direction in module.directions.items() if direction == "input"}
    outputs = {port: module.bits(port) for port, direction in module.directions.items() if direction == "output"}
    count = len(inputs["scan_in"])
    generator = random.Random(seed)
    lines = ["`timescale 1ps/1ps", "", "module scan_shift_tb;"]
    for port, bits in list(inputs.items()) + list(outputs.items()):
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 or port in module.widths else ""
        lines.append(f"  logic {width}{port};")
    lines += ["", f"  {top} dut (.*);", ""]
    clocks = [port for port in inputs if port.startswith("clk")]
    lines.append("  initial begin")
    for port in inputs:
        if port in clocks:
            lines.append(f"    {port} = 1'b0;")
        elif port.startswith("rst"):
            lines.append(f"    {port} = 1'b1;")
        elif port == "scan_en":
            lines.append(f"    {port} = 1'b1;")
        elif port == "scan_in":
            lines.append(f"    {port} = 'x;")
        else:
            lines.append(f"    {port} = '0;")
    lines.append("  end")
    for port in clocks:
        lines.append(f"  always #{SHIFT_PERIOD_PS // 2} {port} = !{port};")
    lines.append("")
    longest = max(length for length, _ in chains.values()) + CHECKED_BITS
    lines.append(f"  bit [{longest - 1}:0] pattern [{count}];")
    lines.append(f"  int length [{count}];")
    lines.append(f"  bit invert [{count}];")
    lines.append(f"  int errors [{count}];")
    lines.append("  initial begin")
    for chain, (length, inversions) in sorted(chains.items()):
        bits = "".join(generator.choice("01") for _ in range(longest))
        lines.append(f"    pattern[{chain}] = {longest}'b{bits};")
        lines.append(f"    length[{chain}] = {length};")
        lines.append(f"    invert[{chain}] = 1'b{inversions % 2};")
    lines.append("  end")
    lines += [
        "",
        "  // drive each bit after the falling edge, read the output just before the next one",
        "  initial begin",
        "    int failures;",
        f"    for (int cycle = 0; cycle < {longest}; cycle++) begin",
        f"      @(negedge {clocks[0]});",
        f"      for (int chain = 0; chain < {count}; chain++) begin",
        "        if (length[chain] == 0)",
        "          continue;",
        "        if (cycle == length[chain] - 1 && !$isunknown(scan_out[chain]))",
        "          errors[chain]++;",
        "        if (cycle >= length[chain] && scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain]))",
        "          errors[chain]++;",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "    end",
        "    failures = 0;",
        f"    for (int chain = 0; chain < {count}; chain++) begin",
        "      if (length[chain] == 0)",
        "        continue;",
        "      failures += errors[chain] != 0;",
        "      $display(\"%s  chain %0d: %0d flops, %0d wrong samples in the first %0d bits out\",",
        f"               errors[chain] != 0 ? \"FAIL\" : \"PASS\", chain, length[chain], errors[chain], {CHECKED_BITS});",
        "    end",
        "    if (failures != 0)",
        "      $error(\"%0d chains shift wrongly\", failures);",
        "    $display(\"scan shift: %s\", failures != 0 ? \"FAIL\" : \"PASS\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--out", required=True, help="folder for the bench and its log")
    parser.add_argument("--simulate", required=True, help="command that runs LIST TOP LOG")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = 0
    chains = {}
    try:
        masters = layout_db.read_lef(args.lef or layout_db.kit_lef_files())
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        top = modules[args.top]
        tracer = Tracer(modules, masters)
        scan_in = top.bits("scan_in")
        scan_out = top.bits("scan_out")
        if not scan_in or len(scan_in) != len(scan_out):
            raise NetlistError(f"{args.top} has no matching scan_in and scan_out buses")
        on_chains = set()
        for chain, (out_bit, in_bit) in enumerate(zip(reversed(scan_out), reversed(scan_in))):
            try:
                flops, inversions = tracer.trace(args.top, out_bit, in_bit)
            except NetlistError as error:
                failures += 1
                print(f"FAIL  chain {chain}: {error}")
                continue
            if not flops:
                failures += 1
                print(f"FAIL  chain {chain}: no scan flop between {in_bit} and {out_bit}")
                continue
            on_chains.update(flops)
            chains[chain] = (len(flops), inversions)
            print(f"INFO  chain {chain}: {len(flops)} flops from {in_bit} to {out_bit}, {inversions} inversions")
        # spare flops stand on no chain until a metal change wires one in
        every_flop = scan_flops(modules, args.top)
        spares = {flop for flop in every_flop if flop.rsplit("/", 1)[-1].startswith(SPARE_PREFIX)}
        chained_spares = sorted(spares & on_chains)
        if chained_spares:
            failures += 1
            print(f"FAIL  spares: {len(chained_spares)} of {len(spares)} spare flops on a chain, first {chained_spares[0]}")
        elif spares:
            print(f"INFO  spares: {len(spares)} spare flops on no chain, counted apart")
        logic_flops = [flop for flop in every_flop if flop not in spares]
        orphans = sorted(set(logic_flops) - on_chains)
        if orphans or not logic_flops:
            failures += 1
            print(f"FAIL  stitching: {len(orphans)} of {len(logic_flops)} scan flops on no traced chain"
                  + (f", first {orphans[0]}" if orphans else ""))
        else:
            print(f"PASS  stitching: all {len(logic_flops)} scan flops lie on the {len(chains)} chains")
        cells = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
        files = model_files(cells, args.out) + list(args.models) + list(args.netlist)
    except (NetlistError, layout_db.LayoutError, OSError) as error:
        print(f"FAIL  input: {error}")
        print("scan shift: FAIL")
        return 1

    if chains:
        bench = os.path.join(args.out, "scan_shift_tb.sv")
        write_bench(bench, args.top, top, chains, args.seed)
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files + [bench]) + "\n")
        command = args.simulate.split() + [file_list, "scan_shift_tb", os.path.join(args.out, "sim.log")]
        result = subprocess.run(command, capture_output=True, text=True)
        for line in result.stdout.splitlines():
            if line.startswith(("PASS", "FAIL")) or result.returncode:
                print(line)
        failures += result.returncode != 0
    print(f"scan shift: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
