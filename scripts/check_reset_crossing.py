#!/usr/bin/env python3
"""Own check reset-crossing: the assertion of each reset pin reaches the state of the other
clock domain only through a synchronizer.

Each reset pin asserts at once, so the pin itself, every register that it clears through an
asynchronous clear or preset, and the logic behind them change without an edge of any clock.
A register of the other domain that the pin does not clear keeps its value over that reset,
so it may take such a net only in the first stage of a synchronizer: a register whose data
input comes straight from a register or from the pin (through buffers and inverters alone),
and whose output feeds the data input of one register of its own clock and nothing else.

The check reads a gate-level netlist with one flat top module (the synthesized netlist, before
scan), the Liberty files of its cells, and the port directions of its black boxes from their
Verilog headers. It follows each reset pin forward through combinational cells and through
every register whose asynchronous pin it reaches, and judges each register data input, clock
gate enable, black-box input and output port that it reaches:

- the register is cleared by the same pin, or lies in the pin's own clock domain (whose state
  the pin resets as a whole): allowed;
- the register is a synchronizer's first stage as above: allowed;
- anything else is a violation, printed with the path from the pin.

It fails on a violation, and on anything it cannot read: a cell that is neither in the
Liberty files nor a black box, a reset pin that reaches a clock pin, a register without a
clock domain, or an output port without one.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from netlist import Netlist, read_liberty  # noqa: E402


class CheckError(Exception):
    pass


_PORT = re.compile(r"^\s*(input|output|inout)\b[^;,)]*?([A-Za-z_]\w*)\s*[,)]?\s*(//.*)?$")


def read_blackbox(path):
    """Port directions of the first module in a Verilog or SystemVerilog file."""
    text = open(path).read()
    directions = {}
    for line in text.split("\n"):
        match = _PORT.match(line)
        if match:
            directions[match.group(2)] = match.group(1)
        if re.match(r"^\s*\);", line) and directions:
            break
    if not directions:
        raise CheckError(f"{path}: no port read")
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module:
        raise CheckError(f"{path}: no module")
    return module.group(1), directions


_NAME = re.compile(r"[A-Za-z_]\w*")


def expression_names(text):
    return set(_NAME.findall(text or ""))


class Design:
    def __init__(self, netlist, cells, blackboxes):
        self.netlist = netlist
        self.cells = cells
        self.blackboxes = blackboxes
        self.loads = {}    # net -> [(instance, pin)]
        self.driver = {}   # net -> (instance, pin) or ("port", name)
        self.kind = {}     # instance name -> "register", "gate", "blackbox", "logic", "tie"
        self.instances = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for target, source in netlist.aliases:
            self.loads.setdefault(source, []).append(("alias", target))
            self.driver[target] = ("alias", source)
        for instance in netlist.instances:
            self.instances[instance.name] = instance
            directions = self.directions(instance)
            for pin, nets in instance.pins.items():
                if pin not in directions:
                    raise CheckError(f"{instance.name}: pin {pin} of {instance.cell} has no direction")
                for net in nets:
                    if net in ("1'b0", "1'b1"):
                        continue
                    if directions[pin] == "output":
                        self.driver[net] = (instance.name, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin))

    def directions(self, instance):
        if instance.cell in self.cells:
            cell = self.cells[instance.cell]
            if cell.is_register():
                self.kind[instance.name] = "register"
            elif cell.is_clock_gate():
                self.kind[instance.name] = "gate"
            elif not [p for p, d in cell.directions.items() if d == "input"]:
                self.kind[instance.name] = "tie"
            else:
                self.kind[instance.name] = "logic"
            return cell.directions
        if instance.cell in self.blackboxes:
            self.kind[instance.name] = "blackbox"
            return self.blackboxes[instance.cell]
        raise CheckError(f"{instance.name}: cell {instance.cell} is neither in the Liberty files nor a black box")

    def outputs(self, instance):
        directions = self.directions(instance)
        nets = []
        for pin, pin_nets in instance.pins.items():
            if directions.get(pin) == "output":
                nets += [net for net in pin_nets if "'" not in net]
        return nets

    def register_pins(self, instance):
        """Clock pin, asynchronous pins and data pins of a register."""
        cell = self.cells[instance.cell]
        clock = expression_names(cell.ff.get("clocked_on"))
        asynchronous = expression_names(cell.ff.get("clear")) | expression_names(cell.ff.get("preset"))
        inputs = {pin for pin, direction in cell.directions.items() if direction == "input"}
        return clock, asynchronous, inputs - clock - asynchronous

    def single_input(self, instance):
        if self.kind.get(instance.name) != "logic":
            return False
        cell = self.cells[instance.cell]
        inputs = [p for p, d in cell.directions.items() if d == "input"]
        outputs = [p for p, d in cell.directions.items() if d == "output"]
        return len(inputs) == 1 and len(outputs) == 1


def clock_domains(design, clocks):
    """Domain of each net of the clock network, from the clock ports forward."""
    domain = {}
    queue = deque()
    for clock in clocks:
        if clock not in design.netlist.ports:
            raise CheckError(f"clock port {clock} is not in the netlist")
        domain[clock] = clock
        queue.append(clock)
    while queue:
        net = queue.popleft()
        for name, pin in design.loads.get(net, []):
            if name in ("port",):
                continue
            if name == "alias":
                targets = [pin]
            else:
                instance = design.instances[name]
                kind = design.kind[name]
                if kind == "logic":
                    targets = design.outputs(instance)
                elif kind == "gate":
                    cell = design.cells[instance.cell]
                    if pin != cell.gate_pins.get("clock"):
                        continue
                    targets = instance.pins[cell.gate_pins["out"]]
                else:
                    continue
            for target in targets:
                if target in domain and domain[target] != domain[net]:
                    raise CheckError(f"net {target} is clocked by both {domain[target]} and {domain[net]}")
                if target not in domain:
                    domain[target] = domain[net]
                    queue.append(target)
    return domain


def instance_domain(design, domain, instance):
    kind = design.kind[instance.name]
    if kind == "register":
        clock, _, _ = design.register_pins(instance)
        pins = clock
    elif kind == "gate":
        pins = {design.cells[instance.cell].gate_pins["clock"]}
    else:
        pins = set(instance.pins)
    found = set()
    for pin in pins:
        for net in instance.pins.get(pin, []):
            if net in domain:
                found.add(domain[net])
    if len(found) != 1:
        return None
    return found.pop()


def through_single(design, net, forward):
    """Nets reached from net through buffers and inverters, forward or backward."""
    seen = [net]
    while True:
        if forward:
            loads = design.loads.get(net, [])
            if len(loads) != 1 or loads[0][0] in ("port", "alias"):
                return seen
            instance = design.instances[loads[0][0]]
            if not design.single_input(instance):
                return seen
            net = design.outputs(instance)[0]
        else:
            driver = design.driver.get(net)
            if driver is None or driver[0] == "port":
                return seen
            if driver[0] == "alias":
                net = driver[1]
                seen.append(net)
                continue
            instance = design.instances[driver[0]]
            if not design.single_input(instance):
                return seen
            inputs = [nets for pin, nets in instance.pins.items()
                      if design.cells[instance.cell].directions[pin] == "input"]
            net = inputs[0][0]
        seen.append(net)


def synchronizer_stage(design, domain, instance, pin, reset):
    """True when a register's data pin is a synchronizer's first stage."""
    if design.kind[instance.name] != "register":
        return False
    clock, asynchronous, data = design.register_pins(instance)
    if pin not in data or len(data) != 1:
        return False
    source = through_single(design, instance.pins[pin][0], forward=False)[-1]
    driver = design.driver.get(source)
    if driver is None:
        return False
    if driver[0] == "port":
        if driver[1] != reset:
            return False
    elif driver[0] == "alias" or design.kind.get(driver[0]) != "register":
        return False
    own = instance_domain(design, domain, instance)
    loads = []
    for net in design.outputs(instance):
        end = through_single(design, net, forward=True)[-1]
        loads += design.loads.get(end, [])
    if len(loads) != 1 or loads[0][0] in ("port", "alias"):
        return False
    follower = design.instances[loads[0][0]]
    if design.kind[follower.name] != "register":
        return False
    _, _, follower_data = design.register_pins(follower)
    return loads[0][1] in follower_data and instance_domain(design, domain, follower) == own


def trace_reset(design, domain, reset, reset_domain, output_domains):
    """Follow one reset pin; returns (cleared registers, allowed, synchronizers, violations)."""
    if reset not in design.netlist.ports:
        raise CheckError(f"reset port {reset} is not in the netlist")
    reached = {reset: None}
    queue = deque([reset])
    cleared = set()
    endpoints = []
    while queue:
        net = queue.popleft()
        for name, pin in design.loads.get(net, []):
            if name == "port":
                endpoints.append(("port", pin, net))
                continue
            if name == "alias":
                targets = [pin]
            else:
                instance = design.instances[name]
                kind = design.kind[name]
                if kind == "logic":
                    targets = design.outputs(instance)
                elif kind == "register":
                    clock, asynchronous, data = design.register_pins(instance)
                    if pin in clock:
                        raise CheckError(f"{reset} reaches the clock pin of {name}")
                    if pin in asynchronous:
                        cleared.add(name)
                        targets = design.outputs(instance)
                    else:
                        endpoints.append((name, pin, net))
                        continue
                elif kind == "gate":
                    if pin == design.cells[instance.cell].gate_pins.get("clock"):
                        raise CheckError(f"{reset} reaches the clock pin of {name}")
                    endpoints.append((name, pin, net))
                    continue
                elif kind == "blackbox":
                    endpoints.append((name, pin, net))
                    continue
                else:
                    continue
            for target in targets:
                if target not in reached:
                    reached[target] = (net, name)
                    queue.append(target)

    allowed = 0
    synchronizers = []
    violations = []
    for name, pin, net in endpoints:
        if name == "port":
            port_domain = None
            for clock, patterns in output_domains:
                if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                    port_domain = clock
                    break
            if port_domain is None:
                raise CheckError(f"output port {pin} has no clock domain")
            if port_domain == reset_domain:
                allowed += 1
            else:
                violations.append((f"output {pin}", port_domain, net))
            continue
        instance = design.instances[name]
        own = instance_domain(design, domain, instance)
        if own is None:
            raise CheckError(f"{name} has no single clock domain")
        if name in cleared or own == reset_domain:
            allowed += 1
        elif synchronizer_stage(design, domain, instance, pin, reset):
            synchronizers.append(name)
        else:
            violations.append((f"{name}/{pin}", own, net))
    return cleared, allowed, synchronizers, violations, reached


def path_to(reached, net, limit=12):
    steps = []
    while reached.get(net) is not None and len(steps) < limit:
        previous, through = reached[net]
        steps.append(through)
        net = previous
    steps.reverse()
    return steps


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[], help="Verilog file of a black box")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", required=True, help="PIN=CLOCK")
    parser.add_argument("--output-domain", action="append", default=[], help="CLOCK=PATTERN,PATTERN")
    parser.add_argument("--show", type=int, default=0, help="violations printed for each pin (0: all)")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        blackboxes = dict(read_blackbox(path) for path in args.blackbox)
        netlist = Netlist(args.netlist)
        design = Design(netlist, cells, blackboxes)
        domain = clock_domains(design, args.clock)
        output_domains = []
        for entry in args.output_domain:
            clock, patterns = entry.split("=", 1)
            output_domains.append((clock, patterns.split(",")))
        total = 0
        for entry in args.reset:
            reset, reset_domain = entry.split("=", 1)
            if reset_domain not in args.clock:
                raise CheckError(f"{reset}: clock {reset_domain} is not among --clock")
            cleared, allowed, synchronizers, violations, reached = trace_reset(
                design, domain, reset, reset_domain, output_domains)
            print(f"{reset} ({reset_domain}): clears {len(cleared)} registers at once; "
                  f"{allowed} inputs reached in its own domain or on registers it clears; "
                  f"{len(synchronizers)} synchronizer first stages in the other domain; "
                  f"{len(violations)} violations")
            for name in sorted(synchronizers):
                print(f"  synchronizer  {name}")
            shown = violations if args.show == 0 else violations[:args.show]
            for endpoint, own, net in shown:
                path = " > ".join(path_to(reached, net))
                print(f"  violation  {endpoint} ({own}, kept over this reset) through {path}")
            if len(violations) > len(shown):
                print(f"  ... {len(violations) - len(shown)} more")
            total += len(violations)
    except (CheckError, ValueError, KeyError, IndexError, OSError) as error:
        print(f"reset crossing: ERROR {error}")
        print("reset crossing: FAIL")
        return 2
    print(f"reset crossing: {'PASS' if total == 0 else 'FAIL'}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
