#!/usr/bin/env python3
"""The B2 functional patch of the top, from the routed B1 netlist and the resynthesised one.

The B1 mapping takes a new value only as one old net ANDed or ORed with a product of
existing nets, and no single net of the B1 netlist carries the issue term of a count bank
alone (design review R43). B2 is therefore mapped by the bank's own structure. The loads of
the bank's sweep register that lead to the changed registers are moved to a new net, the
sweep term combined with the deferred-count hold, whose literals are the count's upper
seven bits and the free queue's room for the operations in flight. Both are found among
the B1 nets by their values on the same samples as the resynthesised netlist, and the
patched netlist must match it at every compare point.
"""

import argparse
import fnmatch
import itertools
import re
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402
import b1_patch as mapping  # noqa: E402
import b1_apply as apply  # noqa: E402

HOLD_BITS = range(2, 9)
FREE_Q_DEPTH = 8


ROOM_FUNCTIONS = ("aoi21", "oai21", "nand2", "nor2", "and2", "or2", "nand3", "nor3")


def stores_complement(model, name):
    """True where the register's cell holds the complement of its data input."""
    cell = model.cells[model.instances[model.registers[name]].cell]
    used = sorted(set(re.findall(r"[A-Za-z_]\w*", cell.ff["next_state"])))
    levels = {pin: (-1 if pin == "D" else 0) for pin in used}
    variables = {pin: position for position, pin in enumerate(used)}
    function = eval(f"lambda {', '.join(f'v_{p}' for p in range(len(used)))}: "
                    f"{nl.compile_function(cell.ff['next_state'], variables)}")
    return (function(*[levels[pin] for pin in used]) & 1) == 0


def room_from_fill(model, inputs, complemented):
    """One spare function of existing nets that gives the free queue's room or its lack.

    The room is fill + valid(R1..R3) + push(R4) + 1 <= 8. Every net whose support lies in
    the eight registers is evaluated on all 256 of their values.
    """
    width = 1 << len(inputs)
    values = {}
    for position, name in enumerate(inputs):
        values[name] = sum(1 << column for column in range(width) if column >> position & 1)
    flip = sum(1 << position for position, inverted in enumerate(complemented) if inverted)
    target = 0
    for column in range(width):
        data = column ^ flip
        if (data & 15) + bin(data >> 4).count("1") + 1 <= FREE_Q_DEPTH:
            target |= 1 << column
    free = {net: name for name, net in model.free.items()}
    support = {}
    for function, operands, output, _ in model.program:
        names = set()
        for net in operands:
            if net in free:
                names.add(free[net])
            else:
                names |= support.get(net, {"other"})
        support[output] = names if len(names) <= len(inputs) else {"other"}
    nets = nl.simulate(model, values, width)
    mask = (1 << width) - 1
    table = {}
    for output, names in support.items():
        if names and names <= set(inputs) and mapping.real_net(model, output):
            table.setdefault(nets[output], []).append(output)
    operands = sorted(((value, min(found, key=lambda net: mapping.preference(model, net)))
                       for value, found in table.items()), key=lambda item: mapping.preference(model, item[1]))
    for function in ROOM_FUNCTIONS:
        count = len(mapping.PINS[function])
        for chosen in itertools.permutations(operands, count):
            if function in ("nand2", "nor2", "and2", "or2", "nand3", "nor3") and \
                    [net for _, net in chosen] != sorted(net for _, net in chosen):
                continue
            value = mapping.evaluate_function(function, [value for value, _ in chosen], mask)
            if value in (target, target ^ mask):
                return function, [model.names[net] for _, net in chosen], value == target
    return None


class Gates:
    """Patch gates on the spare functions, named as in the B1 patch description."""

    def __init__(self, prefix):
        self.prefix = prefix
        self.gates = []

    def add(self, function, inputs, near=None, alternatives=None):
        """A gate; near names the cell whose island it should take, and alternatives give
        nets of the same value for an input, of which the layout takes the nearest."""
        number = len(self.gates) + 1
        output = f"{self.prefix}_n{number}"
        pins = dict(zip(mapping.PINS[function], inputs))
        pins["Y"] = output
        gate = {"name": f"{self.prefix}_g{number}", "function": function, "pins": pins}
        if near:
            gate["near"] = near
        if alternatives:
            gate["alternatives"] = {pin: nets for pin, nets in alternatives.items() if len(nets) > 1}
        self.gates.append(gate)
        return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--ignore", action="append", default=[])
    parser.add_argument("--bank", default="g_bank[{}].u_bank")
    parser.add_argument("--banks", type=int, default=4)
    parser.add_argument("--prefix", default="b2")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--rounds", type=int, default=32)
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vt", default="L", choices=("R", "L"))
    arguments = parser.parse_args()

    record = []

    def note(line):
        record.append(line)
        print(line, flush=True)

    def stop(message):
        note(f"FAIL: {message}")
        Path(arguments.record).write_text("\n".join(record) + "\n")
        sys.exit(message)

    constants = {}
    for item in arguments.constant:
        name, value = item.split("=")
        constants[f"port:{name}"] = int(value)
    cells = nl.read_liberty(arguments.liberty)
    frozen = nl.Model(nl.Netlist(arguments.frozen), cells, constants)
    new = nl.Model(nl.Netlist(arguments.new), cells, constants)
    for model in (frozen, new):
        for point in [point for point in model.points
                      if any(fnmatch.fnmatchcase(point, pattern) for pattern in arguments.ignore)]:
            del model.points[point]
    analysis = mapping.Analysis(frozen, new, arguments.rounds, arguments.width, arguments.seed)
    mask = analysis.mask
    samples = arguments.rounds * arguments.width
    note(f"samples {samples} ({arguments.rounds} rounds of {arguments.width}, seed {arguments.seed})")

    changed, only_frozen, only_new = analysis.compare()
    if only_frozen or only_new:
        stop(f"compare points differ: {len(only_frozen)} only in the frozen netlist, {len(only_new)} only in the new")
    note(f"points seen to differ: {len(changed)}")
    if not changed:
        stop("no compare point differs: nothing to patch")
    frozen_signatures = analysis.signatures(frozen, analysis.frozen_nets)
    new_signatures = analysis.signatures(new, analysis.new_nets)

    def state(name):
        """The register's RTL value on every sample; the kit's flops store its complement."""
        key = f"reg:{name}"
        if key not in frozen.free:
            stop(f"no register {name} in the frozen netlist")
        flip = mask if stores_complement(frozen, name) else 0
        return [values[key] ^ flip for values in analysis.stimulus]

    def nets_of(model, signatures, values):
        """Real nets of a model with these values, and those with their complement."""
        found = []
        for polarity in (True, False):
            target = values if polarity else [value ^ mask for value in values]
            for net in signatures.get(analysis.signature_of(target), []):
                if mapping.real_net(model, net):
                    found.append((net, polarity))
        return found

    def best(model, found, polarity=None):
        usable = [(net, sense) for net, sense in found if polarity is None or sense == polarity]
        if not usable:
            return None
        return min(usable, key=lambda item: mapping.preference(model, item[0]))

    gates = Gates(arguments.prefix)
    patch = {"changed_registers": [], "gates": [], "rewire": [], "new_nets": [], "banks": []}
    covered = set()
    for bank in range(arguments.banks):
        prefix = arguments.bank.format(bank)
        note(f"bank {bank} ({prefix})")

        # room of the free queue for the operations in R1 to R4 and one more
        # Synthesis forms the room inside the adder of the demand, so the B1 netlist has no
        # net of it. It is built by one spare gate from nets that read only the queue's fill
        # and the stages' valid bits, found by their truth tables over those eight registers.
        inputs = [f"reg:{prefix}.free_fill[{bit}]" for bit in range(4)] + \
            [f"reg:{prefix}.r1[20]", f"reg:{prefix}.r2[20]", f"reg:{prefix}.r3[20]", f"reg:{prefix}.r4[19]"]
        room_gate = room_from_fill(frozen, inputs, [stores_complement(frozen, name[4:]) for name in inputs])
        if room_gate is None:
            stop(f"bank {bank}: no spare gate forms the free queue's room from nets of the B1 netlist")
        function, operands, is_room = room_gate
        note(f"  {'room' if is_room else 'no room'}: {function}({', '.join(operands)})")
        if function != "oai21" or is_room:
            stop(f"bank {bank}: the lack of room is {function}, not the OAI21 that the hold's form assumes")

        # upper seven bits of the deferred count
        count_nets = []
        for bit in HOLD_BITS:
            found = nets_of(frozen, frozen_signatures, state(f"{prefix}.deferred[{bit}]"))
            choice = best(frozen, found, polarity=False) or best(frozen, found)
            if choice is None:
                stop(f"bank {bank}: no net of deferred[{bit}]")
            count_nets.append(choice)
            note(f"  deferred[{bit}] net {frozen.names[choice[0]]} ({'true' if choice[1] else 'complement'})")

        # sweep term and the loads that reach the changed registers
        sweep_found = nets_of(frozen, frozen_signatures, state(f"{prefix}.sweep"))
        if not sweep_found:
            stop(f"bank {bank}: no net of the sweep register")
        bank_changed = {point for point in changed if point.startswith(f"reg:{prefix}.")
                        or not point.startswith("reg:g_bank[")}
        moves = []
        kept = []
        for net, sense in sorted(sweep_found, key=lambda item: frozen.names[item[0]]):
            for instance, pin in sorted(frozen.loads.get(net, [])):
                if pin in ("SI", "SE"):
                    kept.append((net, instance, pin))
                    continue
                output = [n for p, n in frozen.instances[instance].nets.items()
                          if frozen.cells[frozen.instances[instance].cell].directions.get(p.split("[")[0]) == "output"]
                if any(o in dict(sweep_found) for o in output):
                    continue
                reached = set()
                for o in output:
                    _, points = analysis.cone(o, 100000)
                    reached.update(points or [])
                if instance in frozen.registers.values() or not output:
                    points = [p for p, entry in frozen.points.items() if entry[2] == instance]
                    reached.update(points)
                if reached & set(changed):
                    moves.append((net, sense, instance, pin, sorted(reached & set(changed))))
                else:
                    kept.append((net, instance, pin))
        note(f"  sweep nets: " + ", ".join(f"{frozen.names[n]} ({'true' if s else 'complement'}, "
                                          f"{len(frozen.loads.get(n, []))} loads)" for n, s in sweep_found))
        note(f"  loads moved: {len(moves)}, kept: {len(kept)}")
        for net, sense, instance, pin, points in moves:
            note(f"    {instance}/{pin} on {frozen.names[net]}, reaching {len(points)} changed points")
        if not moves:
            stop(f"bank {bank}: no load of the sweep term reaches a changed register")
        outside = {p for _, _, _, _, points in moves for p in points} - bank_changed
        if outside:
            note(f"  changed points outside the bank reached: {len(outside)}")
        covered.update(p for _, _, _, _, points in moves for p in points)

        # hold = &deferred[8:2] & !((A1 | A2) & B), from the OAI21 of the lack of room
        # The carry of the demand's low sum (the operand that reads the stages' valid bits)
        # comes late, so it enters the last gate but one: E = !&deferred[8:2] | (A1 & B)
        # early, near the count's flops, and hold = AOI21(B, carry, E) near the issue gates.
        def support_size(name):
            return len(analysis.support(frozen, [frozen.index[name]]))

        first, second, enable = operands
        fill_bit, carry = (first, second) if support_size(first) <= support_size(second) else (second, first)

        def copies(name):
            """Real nets of the frozen netlist with the same value as this one."""
            values = [nets[frozen.index[name]] for nets in analysis.frozen_nets]
            return sorted({frozen.names[net] for net, sense in nets_of(frozen, frozen_signatures, values)
                           if sense}, key=lambda other: (other != name, other))

        count_cell = frozen.registers[f"{prefix}.deferred[5]"]
        issue_cell = max(moves, key=lambda move: len(move[4]))[2]
        # The count's flops are weak and far from the islands, so each bit may come from a
        # buffered copy of its output instead.
        upper_nets = [frozen.names[net] for net, _ in count_nets[3:]]
        lower_nets = [frozen.names[net] for net, _ in count_nets[:3]]
        upper = gates.add("nor4", upper_nets, near=count_cell,
                          alternatives=dict(zip(mapping.PINS["nor4"], map(copies, upper_nets))))
        lower = gates.add("nor3", lower_nets, near=count_cell,
                          alternatives=dict(zip(mapping.PINS["nor3"], map(copies, lower_nets))))
        if any(sense for _, sense in count_nets):
            stop(f"bank {bank}: a count bit has no complement net")
        fill_term = gates.add("nand2", [fill_bit, enable], near=count_cell,
                              alternatives={"A": copies(fill_bit), "B": copies(enable)})
        early = gates.add("nand3", [upper, lower, fill_term], near=count_cell)
        hold = gates.add("aoi21", [enable, carry, early], near=issue_cell,
                         alternatives={"A1": copies(enable), "A2": copies(carry)})
        note(f"  hold: aoi21({enable}, {carry}, nand3(nor4, nor3, nand2({fill_bit}, {enable})))")

        # The sweep nets run over the whole bank, some on M7, so they keep their pins. Each
        # gate that reads the sweep term on the issue side is corrected at its output
        # instead: the output ANDed with the open term, or ORed with the hold, whichever
        # equals the gate with the sweep term and the hold combined.
        no_room_values = []
        for number, nets in enumerate(analysis.frozen_nets):
            value = mapping.evaluate_function(function, [nets[frozen.index[name]] for name in operands], mask)
            no_room_values.append(value ^ mask if is_room else value)
        counts = [state(f"{prefix}.deferred[{bit}]") for bit in HOLD_BITS]
        hold_values = []
        for number in range(len(analysis.stimulus)):
            value = no_room_values[number]
            for count in counts:
                value &= count[number]
            hold_values.append(value)
        for net, sense, instance, pin, _ in moves:
            entries = [entry for entry in frozen.program if entry[3] == instance]
            if len(entries) != 1:
                stop(f"bank {bank}: {instance} has {len(entries)} outputs; only single-output gates are corrected")
            gate_function, gate_inputs, output, _ = entries[0]
            position = [index for index, (cell_pin, pin_net) in enumerate(
                (p, n) for p, n in frozen.instances[instance].nets.items()
                if frozen.cells[frozen.instances[instance].cell].directions.get(p.split("[")[0]) == "input")
                if cell_pin == pin]
            if len(position) != 1 or gate_inputs[position[0]] != net:
                stop(f"bank {bank}: pin {instance}/{pin} is not found among its gate's inputs")
            forms = set()
            for number, nets in enumerate(analysis.frozen_nets):
                term = nets[net] | hold_values[number] if sense else nets[net] & ~hold_values[number] & mask
                values = [term if index == position[0] else nets[other] for index, other in enumerate(gate_inputs)]
                after = gate_function(*values) & mask
                before = nets[output]
                if after == before & ~hold_values[number] & mask:
                    forms.add("and")
                if after == before | hold_values[number]:
                    forms.add("or")
                if not forms:
                    break
                forms = forms if number == 0 else forms & previous
                previous = forms
            if not forms:
                stop(f"bank {bank}: the output of {instance} is neither its old value ANDed with the open term nor ORed with the hold")
            output_name = frozen.names[output]
            if "and" in forms:
                corrected = gates.add("nor2", [gates.add("inv", [output_name], near=instance), hold], near=instance)
                form = "and"
            else:
                corrected = gates.add("or2", [output_name, hold], near=instance)
                form = "or"
            loads = sorted(frozen.loads.get(output, []))
            if any(port == output_name for port, direction in frozen.netlist.ports.items() if direction == "output"):
                stop(f"bank {bank}: {output_name} drives an output port, which a rewire cannot move")
            for load_instance, load_pin in loads:
                patch["rewire"].append({"instance": load_instance, "pin": load_pin, "net": corrected})
            note(f"  {output_name} ({instance} {frozen.instances[instance].cell}, reading {frozen.names[net]} on {pin}) "
                 f"is replaced by {corrected} ({form}) at {len(loads)} loads")
        patch["banks"].append({"bank": bank, "room": {"function": function, "inputs": operands, "sense": "room" if is_room else "no room"},
                               "count": [frozen.names[n] for n, _ in count_nets],
                               "sweep": [frozen.names[n] for n, _ in sweep_found]})

    uncovered = sorted(set(changed) - covered)
    if uncovered:
        stop(f"changed points that no moved load reaches: {uncovered[:10]}")
    patch["gates"] = gates.gates
    patch["new_nets"] = [gate["pins"]["Y"] for gate in gates.gates]
    patch["changed_registers"] = sorted(frozen.points[point][2] for point in changed if frozen.points[point][2])
    for gate in gates.gates:
        inputs = ", ".join(f"{pin}={net}" for pin, net in gate["pins"].items() if pin != "Y")
        note(f"  {gate['name']} {gate['function']} {inputs} -> {gate['pins']['Y']}")

    # the patched frozen netlist against the new one, on the same samples
    # The patch moves some loads of a net and not others, so it is applied to the netlist
    # text and the result simulated as a netlist of its own.
    Path(arguments.out).write_text(json.dumps(patch, indent=2) + "\n")
    patched_path = Path(arguments.out).with_suffix(".v")
    apply.apply_patch(arguments.frozen, arguments.out, patched_path, arguments.vt)
    patched = nl.Model(nl.Netlist(str(patched_path)), cells, constants)
    for point in [point for point in patched.points
                  if any(fnmatch.fnmatchcase(point, pattern) for pattern in arguments.ignore)]:
        del patched.points[point]
    if set(patched.points) != set(new.points):
        stop("the patched netlist does not have the new netlist's compare points")
    mismatches = []
    for number, values in enumerate(analysis.stimulus):
        nets = nl.simulate(patched, values, arguments.width)
        for point in sorted(new.points):
            if point in mismatches:
                continue
            if nl.point_value(patched, nets, point, mask) != \
                    nl.point_value(new, analysis.new_nets[number], point, mask):
                mismatches.append(point)
    note(f"patched frozen netlist against the new netlist: {len(mismatches)} compare points differ "
         f"in {samples} samples")
    for point in mismatches[:20]:
        note(f"  {point}")
    Path(arguments.record).write_text("\n".join(record) + "\n")
    patched_path.unlink()
    if mismatches:
        sys.exit("the patch does not make the frozen netlist equal to the new one")

if __name__ == "__main__":
    main()
