#!/usr/bin/env python3
"""The B1 functional patch of the top, from the frozen and the resynthesised netlist."""

import argparse
import fnmatch
import itertools
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

SPARE_FUNCTIONS = ("nand2", "nor2", "and2", "or2", "nand3", "nor3", "nand4", "nor4", "inv",
                   "aoi21", "oai21", "xor2", "buf")
PINS = {
    "inv": ("A",), "buf": ("A",),
    "nand2": ("A", "B"), "nor2": ("A", "B"), "and2": ("A", "B"), "or2": ("A", "B"), "xor2": ("A", "B"),
    "nand3": ("A", "B", "C"), "nor3": ("A", "B", "C"),
    "nand4": ("A", "B", "C", "D"), "nor4": ("A", "B", "C", "D"),
    "aoi21": ("A1", "A2", "B"), "oai21": ("A1", "A2", "B"),
}


def evaluate_function(function, values, mask):
    if function in ("nand2", "nand3", "nand4"):
        result = mask
        for value in values:
            result &= value
        return ~result & mask
    if function in ("nor2", "nor3", "nor4"):
        result = 0
        for value in values:
            result |= value
        return ~result & mask
    if function == "and2":
        return values[0] & values[1]
    if function == "or2":
        return values[0] | values[1]
    if function == "xor2":
        return values[0] ^ values[1]
    if function == "inv":
        return ~values[0] & mask
    if function == "buf":
        return values[0]
    if function == "aoi21":
        return ~((values[0] & values[1]) | values[2]) & mask
    if function == "oai21":
        return ~((values[0] | values[1]) & values[2]) & mask
    raise ValueError(function)


class Analysis:
    def __init__(self, frozen, new, rounds, width, seed):
        self.frozen = frozen
        self.new = new
        self.width = width
        self.mask = (1 << width) - 1
        names = sorted(set(frozen.free) | set(new.free))
        self.stimulus = nl.stimulus(names, rounds, width, seed)
        self.frozen_nets = [nl.simulate(frozen, values, width) for values in self.stimulus]
        self.new_nets = [nl.simulate(new, values, width) for values in self.stimulus]
        self.frozen_loads = self._users(frozen)
        self.frozen_point_users = self._point_users(frozen)

    @staticmethod
    def _users(model):
        users = {}
        for position, (_, inputs, _, _) in enumerate(model.program):
            for net in inputs:
                users.setdefault(net, []).append(position)
        return users

    @staticmethod
    def _point_users(model):
        users = {}
        for point, (_, inputs, _) in model.points.items():
            for net in inputs:
                users.setdefault(net, []).append(point)
        return users

    # changed compare points

    def compare(self):
        common = sorted(set(self.frozen.points) & set(self.new.points))
        changed = []
        for point in common:
            for frozen_nets, new_nets in zip(self.frozen_nets, self.new_nets):
                if nl.point_value(self.frozen, frozen_nets, point, self.mask) != \
                        nl.point_value(self.new, new_nets, point, self.mask):
                    changed.append(point)
                    break
        only_frozen = sorted(set(self.frozen.points) - set(self.new.points))
        only_new = sorted(set(self.new.points) - set(self.frozen.points))
        return changed, only_frozen, only_new

    # signatures

    def signatures(self, model, nets_by_round):
        nets_by_value = {}
        for net in range(len(model.names)):
            values = tuple(nets[net] for nets in nets_by_round)
            nets_by_value.setdefault(hash(values), []).append(net)
        return nets_by_value

    def signature_of(self, values):
        return hash(tuple(values))

    # rectification

    def candidates(self, changed, depth):
        found = {}
        frontier = set()
        for point in changed:
            frontier.update(self.frozen.points[point][1])
        for level in range(depth):
            following = set()
            for net in frontier:
                if net in found:
                    continue
                if net not in self.frozen.position:
                    continue
                entry = self.frozen.program[self.frozen.position[net]]
                if entry[3] == "clock enable" or self.frozen.names[net].startswith("enable:"):
                    continue
                found[net] = level
                following.update(entry[1])
            frontier = following
        return found

    def cone(self, net, limit):
        positions = set()
        nets = {net}
        work = [net]
        while work:
            current = work.pop()
            for position in self.frozen_loads.get(current, []):
                if position in positions:
                    continue
                positions.add(position)
                if len(positions) > limit:
                    return None, None
                output = self.frozen.program[position][2]
                if output not in nets:
                    nets.add(output)
                    work.append(output)
        points = set()
        for current in nets:
            points.update(self.frozen_point_users.get(current, []))
        return sorted(positions), sorted(points)

    def forced_points(self, net, positions, points, round_number, forced):
        base = self.frozen_nets[round_number]
        overlay = {net: forced}
        program = self.frozen.program
        for position in positions:
            function, inputs, output, _ = program[position]
            if output == net:
                continue
            overlay[output] = function(*[overlay.get(i, base[i]) for i in inputs]) & self.mask
        result = {}
        for point in points:
            function, inputs, _ = self.frozen.points[point]
            values = [overlay.get(i, base[i]) for i in inputs]
            result[point] = values[0] if function is None else function(*values) & self.mask
        return result

    def rectify(self, net, positions, points):
        """Care sets of a net's new value that make every point it reaches match the new netlist."""
        on_sets, off_sets = [], []
        self.sensitive = {}
        for number in range(len(self.stimulus)):
            zero = self.forced_points(net, positions, points, number, 0)
            one = self.forced_points(net, positions, points, number, self.mask)
            fits_zero = fits_one = self.mask
            for point in points:
                if point not in self.new.points:
                    return None
                target = nl.point_value(self.new, self.new_nets[number], point, self.mask)
                fits_zero &= ~(zero[point] ^ target)
                fits_one &= ~(one[point] ^ target)
                if zero[point] != one[point]:
                    rows = self.sensitive.setdefault(point, [0] * len(self.stimulus))
                    rows[number] = zero[point] ^ one[point]
            if (fits_zero | fits_one) & self.mask != self.mask:
                return None
            on_sets.append(fits_one & ~fits_zero & self.mask)
            off_sets.append(fits_zero & ~fits_one & self.mask)
        return on_sets, off_sets

    def support(self, model, nets):
        free = {net: name for name, net in model.free.items()}
        seen = set()
        names = set()
        work = list(nets)
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in free:
                names.add(free[net])
            if net in model.position:
                work.extend(model.program[model.position[net]][1])
        return names

    def witnesses(self, net, changes, sensitive, pairs=32):
        """Registers that differ in samples joined from a change of net and their dependence."""
        reads = self.support(self.frozen, [net])
        first = [(number, bit) for number, rows in enumerate(changes) for bit in range(self.width)
                 if rows >> bit & 1][:pairs]
        if not first:
            return []
        points = sorted(sensitive)
        width = pairs * len(points)
        values = {name: 0 for name in self.stimulus[0]}
        column = 0
        slots = {}
        for point in points:
            second = [(number, bit) for number, rows in enumerate(sensitive[point])
                      for bit in range(self.width) if rows >> bit & 1][:pairs]
            slots[point] = []
            for index in range(pairs):
                if not second:
                    break
                change = first[index % len(first)]
                depends = second[index % len(second)]
                for name in values:
                    number, bit = change if name in reads else depends
                    values[name] |= (self.stimulus[number][name] >> bit & 1) << column
                slots[point].append(column)
                column += 1
        frozen_nets = nl.simulate(self.frozen, values, width)
        new_nets = nl.simulate(self.new, values, width)
        mask = (1 << width) - 1
        found = []
        for point in points:
            differ = nl.point_value(self.frozen, frozen_nets, point, mask) ^ \
                nl.point_value(self.new, new_nets, point, mask)
            if any(differ >> column & 1 for column in slots[point]):
                found.append(point)
        return found

    # new logic of the resynthesised netlist

    def frontier(self, changed, matched, limit=20000):
        seen = set()
        border = set()
        work = []
        for point in changed:
            work.extend(self.new.points[point][1])
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > limit:
                raise RuntimeError("the new logic of the changed points has no small border")
            if net in matched:
                border.add(net)
                continue
            if net in self.new.position:
                work.extend(self.new.program[self.new.position[net]][1])
        return border


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def real_net(model, net):
    name = model.names[net]
    return not (name.startswith("state:") or name.startswith("enable:") or name.startswith("1'b"))


def preference(model, net):
    """Order of choice among nets of one function: a gate's own output before a buffered copy."""
    name = model.names[net]
    driver = model.driver.get(net)
    buffered = 0
    if driver:
        cell = model.cells[model.instances[driver[0]].cell]
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        buffered = 1 if len(inputs) == 1 and not cell.is_register() else 0
    return (buffered, name.startswith("net"), len(name), name)


def fit_cube(on_sets, off_sets, literals):
    """The smallest AND of literals that is 1 on every on-row and 0 on every off-row."""
    usable = []
    for literal, values in literals.items():
        if all((on & ~value) == 0 for on, value in zip(on_sets, values)):
            usable.append(literal)
    uncovered = list(off_sets)
    chosen = []
    while any(uncovered):
        best = None
        best_count = 0
        for literal in usable:
            if literal in chosen:
                continue
            count = sum(bin(rows & ~value).count("1") for rows, value in zip(uncovered, literals[literal]))
            if count > best_count:
                best, best_count = literal, count
        if best is None:
            return None
        chosen.append(best)
        uncovered = [rows & value for rows, value in zip(uncovered, literals[best])]
    return chosen


class Mapper:
    """Maps OR(old, AND(literals)) onto the spare functions, with shared terms."""

    def __init__(self, analysis, positive, forbidden):
        self.analysis = analysis
        self.positive = positive
        self.forbidden = forbidden
        self.gates = []
        self.level = {}
        self.complements = {}

    def new_gate(self, function, inputs):
        number = len(self.gates) + 1
        output = f"b1_n{number}"
        pins = dict(zip(PINS[function], inputs))
        pins["Y"] = output
        self.gates.append({"name": f"b1_g{number}", "function": function, "pins": pins})
        self.level[output] = 1 + max(self.level.get(net, 0) for net in inputs)
        return output

    def existing(self, values, negated=False):
        """An existing net of the frozen netlist with these values (or their complement)."""
        mask = self.analysis.mask
        if negated:
            values = [value ^ mask for value in values]
        nets = [net for net in self.positive.get(self.analysis.signature_of(values), [])
                if real_net(self.analysis.frozen, net) and net not in self.forbidden]
        if not nets:
            return None
        return self.analysis.frozen.names[min(nets, key=lambda n: preference(self.analysis.frozen, n))]

    def complement(self, name, values):
        if name in self.complements:
            return self.complements[name]
        found = self.existing(values, negated=True)
        self.complements[name] = found if found else self.new_gate("inv", [name])
        return self.complements[name]

    def cube(self, literals, values):
        """A net for NOT AND(literals), reusing existing nets of sub-terms.

        A signal is a net with its sense: positive when the net is a part of the AND,
        negative when it is the complement of one.
        """
        mask = self.analysis.mask
        remaining = list(literals)
        signals = []
        for size in range(len(remaining), 1, -1):
            for subset in itertools.combinations(list(remaining), size):
                if not set(subset) <= set(remaining):
                    continue
                term = [mask] * len(self.analysis.stimulus)
                for literal in subset:
                    term = [a & b for a, b in zip(term, values[literal])]
                for positive in (True, False):
                    found = self.existing(term, negated=not positive)
                    if found:
                        signals.append((found, positive, term))
                        remaining = [literal for literal in remaining if literal not in subset]
                        break
        for literal in remaining:
            signals.append((literal[0], literal[1], values[literal]))
        positives = [signal for signal in signals if signal[1]]
        negatives = [signal for signal in signals if not signal[1]]
        if not positives and len(negatives) == 1:
            return negatives[0][0]
        if not positives and len(negatives) == 2:
            return self.new_gate("or2", [signal[0] for signal in negatives])
        for group in chunks(negatives, 4):
            term = [mask] * len(self.analysis.stimulus)
            for signal in group:
                term = [a & b for a, b in zip(term, signal[2])]
            if len(group) == 1:
                net = self.complement(group[0][0], [value ^ mask for value in group[0][2]])
            else:
                net = self.new_gate(f"nor{len(group)}", [signal[0] for signal in group])
            positives.append((net, True, term))
        while len(positives) > 4:
            merged = []
            for group in chunks(positives, 4):
                term = [mask] * len(self.analysis.stimulus)
                for signal in group:
                    term = [a & b for a, b in zip(term, signal[2])]
                negated = self.new_gate(f"nand{len(group)}", [signal[0] for signal in group])
                merged.append((self.complement(negated, [value ^ mask for value in term]), True, term))
            positives = merged
        if len(positives) == 1:
            return self.complement(positives[0][0], positives[0][2])
        return self.new_gate(f"nand{len(positives)}", [signal[0] for signal in positives])


def chunks(items, size):
    count = -(-len(items) // size) if items else 0
    if not count:
        return []
    base, extra = divmod(len(items), count)
    result = []
    start = 0
    for number in range(count):
        end = start + base + (1 if number < extra else 0)
        result.append(items[start:end])
        start = end
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--ignore", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--rounds", type=int, default=32)
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=8)
    arguments = parser.parse_args()

    record = []

    def note(line):
        record.append(line)
        print(line, flush=True)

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
    analysis = Analysis(frozen, new, arguments.rounds, arguments.width, arguments.seed)
    samples = arguments.rounds * arguments.width
    note(f"samples {samples} ({arguments.rounds} rounds of {arguments.width}, seed {arguments.seed})")
    note(f"compare points: frozen {len(frozen.points)}, new {len(new.points)}")

    # changed compare points
    changed, only_frozen, only_new = analysis.compare()
    for point in only_frozen:
        note(f"only in the frozen netlist: {point}")
    for point in only_new:
        note(f"only in the new netlist: {point}")
    if only_frozen or only_new:
        sys.exit("the netlists do not have the same compare points")
    if not changed:
        sys.exit("no compare point differs: nothing to patch")
    note(f"points seen to differ: {len(changed)}")
    for point in changed:
        note(f"  {point}")
    unregistered = [point for point in changed if not point.startswith("reg:")]
    if unregistered:
        sys.exit(f"changed points other than registers: {unregistered}")

    # rectification points, the fewest that cover every changed register
    # Among points of equal cover, one whose new value is its old value ORed with a term
    # comes first, then the one nearest to the registers.
    candidates = analysis.candidates(changed, arguments.depth)
    valid = []
    for net, depth in candidates.items():
        if not real_net(frozen, net):
            continue
        positions, points = analysis.cone(net, 2000)
        if positions is None:
            continue
        covered = set(points) & set(changed)
        if not covered:
            continue
        care = analysis.rectify(net, positions, points)
        if care is None:
            continue
        old = [nets[net] for nets in analysis.frozen_nets]
        on_sets, off_sets = care
        if all(off & value == 0 for off, value in zip(off_sets, old)):
            form = "or"
        elif all(on & ~value == 0 for on, value in zip(on_sets, old)):
            form = "and"
        else:
            form = "other"
        valid.append((net, depth, positions, points, covered, care, form, dict(analysis.sensitive)))
    valid.sort(key=lambda item: (-len(item[4]), item[6] != "or", item[6] != "and", item[1],
                                 preference(frozen, item[0])))
    note(f"valid rectification points: {len(valid)}")
    for net, depth, positions, points, covered, care, form, _ in valid[:8]:
        note(f"  {frozen.names[net]}: {len(covered)} changed registers, {len(points)} points, "
             f"{depth} levels before the registers, form {form}")
    chosen = []
    left = set(changed)
    for item in valid:
        if not item[4] & left or item[6] == "other":
            continue
        if any(set(item[3]) & set(other[3]) for other in chosen):
            continue
        chosen.append(item)
        left -= item[4]
        if not left:
            break
    if left:
        sys.exit(f"no rectification found for {sorted(left)}")

    # A register behind a rectification point can need values too rare to be sampled
    # together with the point's change (a counter's upper bits). Its witness joins the
    # inputs that the point's new value reads, from a sample where the point changes,
    # with the rest of the inputs from a sample where the register depends on the point.
    for item in chosen:
        behind = sorted((point for point in item[7] if point.startswith("reg:") and point not in changed),
                        key=natural)
        if not behind:
            continue
        old = [nets[item[0]] for nets in analysis.frozen_nets]
        on_sets, off_sets = item[5]
        changes = [(on & ~value) | (off & value) for on, value, off in zip(on_sets, old, off_sets)]
        witnessed = analysis.witnesses(item[0], changes, {point: item[7][point] for point in behind})
        note(f"registers behind {frozen.names[item[0]]} not seen to differ: {len(behind)}, "
             f"{len(witnessed)} of them differ in a joined sample")
        for point in behind:
            note(f"  {point}{'' if point in witnessed else ' (no witness)'}")
        changed += witnessed
        unwitnessed = [point for point in behind if point not in witnessed]
        if unwitnessed:
            sys.exit(f"registers that depend on a rectification point without a witness: {unwitnessed}")
    changed.sort(key=natural)
    note(f"changed registers: {len(changed)}")

    # border of the new logic in the resynthesised netlist
    frozen_positive = analysis.signatures(frozen, analysis.frozen_nets)
    real_frozen = {key for key, nets in frozen_positive.items() if any(real_net(frozen, n) for n in nets)}
    matched = {}
    for net in range(len(new.names)):
        values = [nets[net] for nets in analysis.new_nets]
        key = analysis.signature_of(values)
        negated = analysis.signature_of([value ^ analysis.mask for value in values])
        if key in real_frozen or negated in real_frozen:
            matched[net] = values
    border = analysis.frontier(changed, matched)
    note(f"border of the new logic: {len(border)} nets of the new netlist")

    # nets behind a rectification point change with the patch, so none of them is an input
    forbidden = set()
    for item in chosen:
        forbidden.update(frozen.program[position][2] for position in item[2])

    literals = {}
    for net in border:
        values = matched[net]
        for polarity in (True, False):
            target = values if polarity else [value ^ analysis.mask for value in values]
            nets = [n for n in frozen_positive.get(analysis.signature_of(target), [])
                    if real_net(frozen, n) and n not in forbidden]
            if nets:
                name = frozen.names[min(nets, key=lambda n: preference(frozen, n))]
                literals[(name, True)] = target
                literals[(name, False)] = [value ^ analysis.mask for value in target]

    # patch function at each point: the old value ORed with an AND of border literals
    mapper = Mapper(analysis, frozen_positive, forbidden)
    patch = {"changed_registers": [], "gates": [], "rewire": [], "new_nets": []}
    for point in changed:
        patch["changed_registers"].append(frozen.points[point][2])
    cubes = []
    for net, depth, positions, points, covered, (on_sets, off_sets), form, _ in chosen:
        old = [nets[net] for nets in analysis.frozen_nets]
        if form == "or":
            term_on = [on & ~value for on, value in zip(on_sets, old)]
            term_off = off_sets
        else:
            term_on = [off & value for off, value in zip(off_sets, old)]
            term_off = on_sets
        cube = fit_cube(term_on, term_off, literals)
        if cube is None:
            sys.exit(f"no AND of border nets gives the term at {frozen.names[net]}")
        rows = sum(bin(value).count("1") for value in term_on)
        note(f"rectification point {frozen.names[net]} ({depth} levels before the registers), "
             f"{len(covered)} changed registers, new value = old {form} term, term seen on {rows} samples")
        note("  term: " + " & ".join(name if polarity else f"!{name}" for name, polarity in cube))
        cubes.append((net, old, cube, form))

    # shared term and mapping
    shared = set(cubes[0][2])
    for _, _, cube, _ in cubes[1:]:
        shared &= set(cube)
    shared = sorted(shared)
    shared_negative = mapper.cube(shared, literals) if len(cubes) > 1 and shared else None
    for net, old, cube, form in cubes:
        name = frozen.names[net]
        rest = [literal for literal in cube if literal not in shared] if shared_negative else cube
        rest_negative = None
        if shared_negative and rest:
            if len(rest) == 1:
                literal = rest[0]
                rest_negative = literal[0] if not literal[1] else mapper.complement(literal[0], literals[literal])
            else:
                rest_negative = mapper.cube(rest, literals)
        if form == "or":
            old_negative = mapper.complement(name, old)
            if rest_negative:
                output = mapper.new_gate("oai21", [shared_negative, rest_negative, old_negative])
            else:
                output = mapper.new_gate("nand2", [old_negative, shared_negative or mapper.cube(cube, literals)])
        else:
            if rest_negative:
                term_negative = mapper.new_gate("or2", [shared_negative, rest_negative])
            else:
                term_negative = shared_negative or mapper.cube(cube, literals)
            output = mapper.new_gate("and2", [name, term_negative])
        if any(port == name for port, direction in frozen.netlist.ports.items() if direction == "output"):
            sys.exit(f"{name} drives an output port, which a rewire cannot move")
        for instance, pin in sorted(frozen.loads.get(net, [])):
            patch["rewire"].append({"instance": instance, "pin": pin, "net": output})
        note(f"  {name} is replaced by {output} at {len(frozen.loads.get(net, []))} loads, "
             f"{mapper.level[output]} gate levels")
    patch["gates"] = mapper.gates
    patch["new_nets"] = [gate["pins"]["Y"] for gate in mapper.gates]
    for gate in mapper.gates:
        assert gate["function"] in SPARE_FUNCTIONS
        inputs = ", ".join(f"{pin}={net}" for pin, net in gate["pins"].items() if pin != "Y")
        note(f"  {gate['name']} {gate['function']} {inputs} -> {gate['pins']['Y']} "
             f"(level {mapper.level[gate['pins']['Y']]})")

    # the patched frozen netlist against the new one, on the same samples
    for gate in mapper.gates:
        for pin, net in gate["pins"].items():
            if pin != "Y" and net in frozen.index and frozen.index[net] in forbidden:
                sys.exit(f"{gate['name']} reads {net}, which the patch changes")
    mismatches = check_patch(analysis, patch)
    note(f"patched frozen netlist against the new netlist: {len(mismatches)} compare points differ "
         f"in {samples} samples")
    for point in mismatches[:20]:
        note(f"  {point}")

    Path(arguments.out).write_text(json.dumps(patch, indent=2) + "\n")
    Path(arguments.record).write_text("\n".join(record) + "\n")
    if mismatches:
        sys.exit("the patch does not make the frozen netlist equal to the new one")


def check_patch(analysis, patch):
    frozen = analysis.frozen
    mask = analysis.mask
    rewired = {}
    for item in patch["rewire"]:
        rewired[(item["instance"], item["pin"])] = item["net"]
    replaced = {}
    for (instance, pin), net in rewired.items():
        old = frozen.instances[instance].nets[pin]
        replaced.setdefault(old, set()).add(net)
    mismatches = []
    touched_points = set()
    positions = set()
    for old in replaced:
        cone, points = analysis.cone(old, 100000)
        positions.update(cone)
        touched_points.update(points)
    for number in range(len(analysis.stimulus)):
        base = analysis.frozen_nets[number]
        new_values = {}
        for gate in patch["gates"]:
            inputs = [new_values[net] if net in new_values else base[frozen.index[net]]
                      for pin, net in gate["pins"].items() if pin != "Y"]
            new_values[gate["pins"]["Y"]] = evaluate_function(gate["function"], inputs, mask)
        overlay = {}
        for old, nets in replaced.items():
            (net,) = nets
            overlay[old] = new_values[net]
        for position in sorted(positions):
            function, inputs, output, _ = frozen.program[position]
            if output in overlay and output in replaced:
                continue
            overlay[output] = function(*[overlay.get(i, base[i]) for i in inputs]) & mask
        for point in sorted(touched_points):
            function, inputs, _ = frozen.points[point]
            values = [overlay.get(i, base[i]) for i in inputs]
            value = values[0] if function is None else function(*values) & mask
            target = nl.point_value(analysis.new, analysis.new_nets[number], point, mask)
            if value != target and point not in mismatches:
                mismatches.append(point)
    for point in analysis.frozen.points:
        if point in touched_points:
            continue
        for number in range(len(analysis.stimulus)):
            if nl.point_value(frozen, analysis.frozen_nets[number], point, mask) != \
                    nl.point_value(analysis.new, analysis.new_nets[number], point, mask):
                mismatches.append(point)
                break
    return mismatches


if __name__ == "__main__":
    main()
