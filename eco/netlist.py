"""Gate-level netlists over Liberty cell functions, with bit-parallel simulation."""

import gzip
import random
import re


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = set()
        self.ff = None
        self.gate_pins = {}

    def is_register(self):
        return self.ff is not None

    def is_clock_gate(self):
        return "enable" in self.gate_pins


def _open(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


_GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        with _open(path) as handle:
            for line in handle:
                group = _GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).replace('"', "").strip()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                        pin = name
                        if kind == "bus":
                            cell.buses.add(name)
                    elif cell is not None and kind == "ff" and len(stack) == 3:
                        cell.ff = {"state": [part.strip() for part in name.split(",")]}
                    if line.rstrip().endswith("}"):
                        stack.pop()
                    continue
                if "}" in line and "{" not in line:
                    for _ in range(line.count("}")):
                        if stack:
                            kind = stack.pop()
                            if kind == "cell" and len(stack) == 1:
                                cell = None
                            elif kind in ("pin", "bus") and len(stack) == 2:
                                pin = None
                    continue
                if cell is None:
                    continue
                attribute = _ATTRIBUTE.match(line)
                if not attribute:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                depth = len(stack)
                if pin is not None and depth == 3:
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock_gate_enable_pin" and value == "true":
                        cell.gate_pins["enable"] = pin
                    elif key == "clock_gate_test_pin" and value == "true":
                        cell.gate_pins["test"] = pin
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.gate_pins["clock"] = pin
                    elif key == "clock_gate_out_pin" and value == "true":
                        cell.gate_pins["out"] = pin
                elif cell.ff is not None and depth == 3 and stack[-1] == "ff":
                    cell.ff[key] = value
    return cells


_TOKEN = re.compile(r"!|\*|\+|\^|\(|\)|[A-Za-z_][\w\[\]]*|[01]|\s+|'")


def compile_function(text, variables):
    """A Liberty boolean expression as a Python expression over the given names."""
    out = []
    for token in _TOKEN.findall(text):
        if token.isspace():
            continue
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in "^()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("-1")
        elif token == "'":
            raise ValueError(f"postfix complement is not handled: {text}")
        else:
            if token not in variables:
                raise ValueError(f"unknown name {token} in {text}")
            out.append(f"v_{variables[token]}")
    return " ".join(out)


# verilog

_VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[\[\]\(\)\{\},;:.=#]")


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return ["1'b1" if (number >> bit) & 1 else "1'b0" for bit in reversed(range(int(width)))]


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """A flat top module: ports, wires and cell instances, every net by its bit name."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        text = _strip_comments(open(path).read())
        self._parse(_VERILOG_TOKEN.findall(text))

    def _parse(self, tokens):
        position = 0
        count = len(tokens)
        self.top = None
        while position < count:
            token = tokens[position]
            if token == "module":
                if self.top is not None:
                    raise ValueError(f"{self.path}: more than one module")
                self.top = tokens[position + 1].lstrip("\\")
                position = tokens.index(";", position) + 1
                continue
            if token == "endmodule":
                position += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                self._declaration(token, tokens[position + 1:end])
                position = end + 1
                continue
            if token == "assign":
                end = tokens.index(";", position)
                statement = tokens[position + 1:end]
                equal = statement.index("=")
                left = self._bits(statement[:equal])
                right = self._bits(statement[equal + 1:])
                for target, source in zip(left, right):
                    self.aliases.append((target, source))
                position = end + 1
                continue
            cell = token
            name = tokens[position + 1].lstrip("\\")
            position += 2
            if tokens[position] != "(":
                raise ValueError(f"{self.path}: cannot read instance {name}")
            instance = Instance(name, cell)
            depth = 0
            end = position
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            body = tokens[position + 1:end]
            index = 0
            while index < len(body):
                if body[index] == ".":
                    pin = body[index + 1].lstrip("\\")
                    close = index + 3
                    depth = 1
                    while depth:
                        if body[close] == "(":
                            depth += 1
                        elif body[close] == ")":
                            depth -= 1
                        close += 1
                    instance.pins[pin] = self._bits(body[index + 3:close - 1])
                    index = close
                else:
                    index += 1
            self.instances.append(instance)
            position = end + 2

    def _declaration(self, kind, tokens):
        msb = lsb = None
        if tokens and tokens[0] == "[":
            msb, lsb = int(tokens[1]), int(tokens[3])
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            name = token.lstrip("\\")
            if msb is not None:
                self.ranges[name] = (msb, lsb)
            if kind != "wire":
                for bit in self._expand(name):
                    self.ports[bit] = kind

    def _expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    bits += self._bits(part)
                    part = []
                else:
                    part.append(token)
            return bits + self._bits(part)
        if "'" in tokens[0]:
            return _constant_bits(tokens[0])
        name = tokens[0].lstrip("\\")
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return self._expand(name)


# registers

_REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(instance_name):
    return _REGISTER_SUFFIX.sub("", instance_name)


# simulation model

class Model:
    """Nets, a topological program of combinational cells, free inputs and compare points.

    Free inputs are input ports, register states and the outputs of cells without a
    function (macros), each with a name that matches between netlists. Compare points
    are the next state of every register (through its clock gates), every output port
    and every input pin of a macro.
    """

    def __init__(self, netlist, cells, constants=None):
        self.netlist = netlist
        self.cells = cells
        self.index = {}
        self.names = []
        self.driver = {}
        self.loads = {}
        self.free = {}
        self.program = []
        self.points = {}
        self.instances = {instance.name: instance for instance in netlist.instances}
        self.constants = dict(constants or {})
        self._build()

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def _build(self):
        netlist = self.netlist
        for source in ("1'b0", "1'b1"):
            self.net(source)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.free[f"port:{port}"] = self.net(port)
        alias_of = {}
        for target, source in netlist.aliases:
            alias_of[target] = source

        def resolve(name):
            seen = 0
            while name in alias_of and seen < 100:
                name = alias_of[name]
                seen += 1
            return name

        self.resolve = resolve
        registers = []
        for instance in netlist.instances:
            cell = self.cells.get(instance.cell)
            if cell is None:
                if instance.pins:
                    raise ValueError(f"no Liberty cell {instance.cell} for {instance.name}")
                continue
            pins = {}
            for pin, bits in instance.pins.items():
                if pin in cell.buses or len(bits) > 1:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = self.net(resolve(bit))
                elif bits:
                    pins[pin] = self.net(resolve(bits[0]))
            instance.nets = pins
            outputs = [pin for pin in pins if cell.directions.get(pin.split("[")[0]) == "output"]
            inputs = [pin for pin in pins if cell.directions.get(pin.split("[")[0]) == "input"]
            for pin in inputs:
                self.loads.setdefault(pins[pin], []).append((instance.name, pin))
            for pin in outputs:
                self.driver[pins[pin]] = (instance.name, pin)
            if cell.is_register():
                registers.append((instance, cell, outputs))
            elif cell.is_clock_gate():
                for pin in outputs:
                    self.free[f"clock:{instance.name}/{pin}"] = pins[pin]
            elif all(cell.functions.get(pin) for pin in outputs) and outputs:
                variables = {pin: position for position, pin in enumerate(inputs)}
                for pin in outputs:
                    expression = compile_function(cell.functions[pin], variables)
                    arguments = ", ".join(f"v_{position}" for position in range(len(inputs)))
                    function = eval(f"lambda {arguments}: {expression}")
                    self.program.append((function, tuple(pins[name] for name in inputs), pins[pin],
                                         instance.name))
            else:
                for pin in outputs:
                    self.free[f"macro:{instance.name}/{pin}"] = pins[pin]
                for pin in inputs:
                    self.points[f"macro:{instance.name}/{pin}"] = (None, (pins[pin],), None)
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.points[f"port:{port}"] = (None, (self.net(resolve(port)),), None)
        for instance, cell, outputs in registers:
            self._register_outputs(instance, cell, outputs)
        self._order()
        self.registers = {}
        for instance, cell, outputs in registers:
            self._register(instance, cell)

    def _order(self):
        driven_by = {}
        for position, entry in enumerate(self.program):
            driven_by[entry[2]] = position
        pending = {}
        users = {}
        for position, entry in enumerate(self.program):
            needs = {net for net in entry[1] if net in driven_by}
            pending[position] = len(needs)
            for net in needs:
                users.setdefault(driven_by[net], []).append(position)
        ready = [position for position, number in pending.items() if number == 0]
        ordered = []
        while ready:
            position = ready.pop()
            ordered.append(position)
            for user in users.get(position, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(ordered) != len(self.program):
            stuck = [self.program[position][3] for position, number in pending.items() if number]
            raise ValueError(f"combinational loop through {len(stuck)} cells, e.g. {stuck[:5]}")
        self.program = [self.program[position] for position in ordered]
        self.position = {entry[2]: number for number, entry in enumerate(self.program)}

    def _register_outputs(self, instance, cell, outputs):
        name = register_name(instance.name)
        state = self.net(f"state:{name}")
        self.free[f"reg:{name}"] = state
        first, second = cell.ff["state"]
        for pin in outputs:
            expression = compile_function(cell.functions[pin], {first: 0, second: 1})
            function = eval(f"lambda v_0, v_1: {expression}")
            self.program.append((lambda value, function=function: function(value, ~value), (state,),
                                 instance.nets[pin], instance.name))

    def _register(self, instance, cell):
        name = register_name(instance.name)
        state = self.index[f"state:{name}"]
        used = set(re.findall(r"[A-Za-z_]\w*", cell.ff["next_state"]))
        inputs = [pin for pin in instance.nets if cell.directions.get(pin) == "input" and pin in used]
        variables = {pin: position for position, pin in enumerate(inputs)}
        next_state = eval(f"lambda {', '.join(f'v_{p}' for p in range(len(inputs)))}: "
                          f"{compile_function(cell.ff['next_state'], variables)}")
        enables = self._clock_enables(instance.nets.get(cell.ff["clocked_on"].strip("!() ")))
        self.registers[name] = instance.name
        nets = tuple(instance.nets[pin] for pin in inputs) + tuple(enables) + (state,)
        count = len(inputs)

        def evaluate(*values, count=count, next_state=next_state):
            enable = -1
            for value in values[count:-1]:
                enable &= value
            return (next_state(*values[:count]) & enable) | (values[-1] & ~enable)

        self.points[f"reg:{name}"] = (evaluate, nets, instance.name)

    def _clock_enables(self, net):
        """The enables of the clock gates between a register and its clock port."""
        enables = []
        for _ in range(200):
            if net is None or net not in self.driver:
                break
            instance_name, _ = self.driver[net]
            instance = self.instances[instance_name]
            cell = self.cells[instance.cell]
            if cell.is_clock_gate():
                pins = [instance.nets[cell.gate_pins[role]] for role in ("enable", "test")
                        if cell.gate_pins.get(role) in instance.nets]
                combined = self.net(f"enable:{instance_name}")
                if combined not in self.position:
                    self.program.append((lambda *values: _any(values), tuple(pins), combined,
                                         instance_name))
                    self.position[combined] = len(self.program) - 1
                enables.append(combined)
                net = instance.nets.get(cell.gate_pins.get("clock"))
                continue
            inputs = [pin for pin in instance.nets if cell.directions.get(pin) == "input"]
            if len(inputs) != 1:
                break
            net = instance.nets[inputs[0]]
        return enables


def _any(values):
    result = 0
    for value in values:
        result |= value
    return result


# stimulus

def stimulus(names, rounds, width, seed):
    """Values of the free inputs for each round, the same for a name in every netlist.

    Round 0 is uniform. In the others each sample gives each group of bits a density of
    its own, 1/256 or 255/256 on a quarter of the samples each and 1/2 on the rest, so that
    rare values such as a zero field or a counter next to its carry are seen often. A
    group is a byte of a bus in odd rounds and a whole bus in even ones.
    """
    mask = (1 << width) - 1
    result = []
    for number in range(rounds):
        values = {}
        modes = {}
        for name in names:
            generator = random.Random(f"{seed}:{number}:{name}")
            uniform = generator.getrandbits(width)
            if not number:
                values[name] = uniform
                continue
            match = re.match(r"(.*)\[(\d+)\]$", name)
            group = name
            if match:
                group = f"{match.group(1)}:{int(match.group(2)) // 8}" if number % 2 else match.group(1)
            if group not in modes:
                chooser = random.Random(f"{seed}:{number}:group:{group}")
                first, second = chooser.getrandbits(width), chooser.getrandbits(width)
                modes[group] = (first & ~second & mask, ~first & second & mask)
            high, low = modes[group]
            ones = uniform
            zeros = uniform
            for _ in range(7):
                ones |= generator.getrandbits(width)
                zeros &= generator.getrandbits(width)
            values[name] = (uniform & ~(high | low)) | (high & ones) | (low & zeros)
        result.append(values)
    return result


def simulate(model, values, width):
    mask = (1 << width) - 1
    nets = [0] * len(model.names)
    nets[model.index["1'b1"]] = mask
    for name, net in model.free.items():
        if name in values:
            nets[net] = values[name]
    for name, value in model.constants.items():
        nets[model.free[name]] = mask if value else 0
    for function, inputs, output, _ in model.program:
        nets[output] = function(*[nets[net] for net in inputs]) & mask
    return nets


def point_value(model, nets, point, mask):
    function, inputs, _ = model.points[point]
    if function is None:
        return nets[inputs[0]]
    return function(*[nets[net] for net in inputs]) & mask
