#!/usr/bin/env python3

import argparse
import re
import sys


def read_nets(path):
    """Returns the nets of the DEF as {net: [(instance or PIN, pin)]}."""
    nets = {}
    masters = {}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            word = line.split()
            if not word:
                continue
            if word[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = word[0]
                continue
            if word[0] == "END" and len(word) > 1 and word[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
                if match:
                    masters[match.group(1)] = match.group(2)
            else:
                match = re.match(r"\s*-\s+(\S+)", entry)
                if match:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
                    nets[match.group(1)] = pins
            entry = ""
    return nets, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--flop", default="SDFH")
    parser.add_argument("--spare-prefix", default="spare_")
    arguments = parser.parse_args()

    nets, masters = read_nets(arguments.def_file)
    net_of = {}
    loads_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            loads_of.setdefault(net, []).append((instance, pin))
            net_of[(instance, pin)] = net

    def master(instance):
        return masters.get(instance, "")

    def output_net(instance):
        for pin in ("QN", "Y"):
            if (instance, pin) in net_of:
                return net_of[(instance, pin)]
        return None

    failures = []
    chained = set()
    lengths = []
    for chain in range(arguments.chains):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        end = f"scan_out[{chain}]"
        if start is None:
            failures.append(f"chain {chain}: scan_in[{chain}] drives no net")
            continue
        net = start
        length = 0
        complete = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            # the next stage may sit behind buffers and inverters that repair added
            reached = []
            frontier = [net]
            visited = set(frontier)
            while frontier:
                current = frontier.pop()
                for instance, pin in loads_of.get(current, []):
                    if instance == "PIN" and pin == end:
                        reached.append(("PIN", end))
                    elif pin == "SI" and master(instance).startswith(arguments.flop):
                        reached.append((instance, pin))
                        if instance.startswith(arguments.spare_prefix):
                            failures.append(f"chain {chain}: spare flop {instance} is chained")
                    elif pin == "A" and re.match(r"(BUF|INV|HB)", master(instance)):
                        following = output_net(instance)
                        if following is not None and following not in visited:
                            visited.add(following)
                            frontier.append(following)
            if len(reached) != 1:
                net = None
                break
            if reached[0][0] == "PIN":
                complete = True
                break
            instance = reached[0][0]
            chained.add(instance)
            length += 1
            net = output_net(instance)
        if not complete:
            failures.append(f"chain {chain}: broken after {length} flops")
        lengths.append(length)
        print(f"chain {chain}: {length} flops")

    # Spare flops stand apart from the chains, with every input on their island's tie cell
    # and the output open.
    flops = [name for name, cell in masters.items() if cell.startswith(arguments.flop)]
    spares = [name for name in flops if name.startswith(arguments.spare_prefix)]
    flops = [name for name in flops if not name.startswith(arguments.spare_prefix)]
    for spare in spares:
        for pin in ("D", "SI", "SE", "CLK"):
            net = net_of.get((spare, pin))
            drivers = [instance for instance, _ in loads_of.get(net, []) if master(instance).startswith("TIELO")]
            if not drivers:
                failures.append(f"spare flop {spare}: {pin} is not tied low")
        if (spare, "QN") in net_of and len(loads_of[net_of[(spare, "QN")]]) > 1:
            failures.append(f"spare flop {spare}: QN drives {net_of[(spare, 'QN')]}")
    missing = len(set(flops) - chained)
    if missing:
        failures.append(f"{missing} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains are not balanced: {min(lengths)} to {max(lengths)} flops")
    plain = [name for name, cell in masters.items() if re.match(r"(DFF|DHL|DLL)", cell)]
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    for failure in failures:
        print("FAIL", failure)
    print(f"{len(flops)} scan flops, {len(spares)} spare flops apart, {len(lengths)} chains: "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
