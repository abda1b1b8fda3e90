#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile

TOP = "kratie_mro"
PARTITION = "mro_part"

# targets
PARTITION_UTILISATION = (45.0, 60.0)
PARTITION_ASPECT_TOLERANCE = 0.10
TOP_ASPECT = 1.5
TOP_ASPECT_TOLERANCE = 0.05
CHANNEL_MAX_UM = 12.0
MACRO_SPACING_UM = 14.0
BAND_SHARE_MIN = 1.0 / 3.0 - 0.005
CHAINS = {PARTITION: 4, TOP: 21}
MAX_LAYER = {PARTITION: "M6", TOP: "M7"}
SCAN_INPUT_PINS = ("SI", "TI", "SDI")
SPARE_PREFIX = "spare_"

# top pins by edge
TOP_EDGES = [
    (r"enq_.*", "west"),
    (r"dsp_.*", "west"),
    (r"clk_core", "west"),
    (r"rst_core_n", "west"),
    (r"cmp_.*", "north"),
    (r"rel_.*", "east"),
    (r"frh_.*", "south"),
    (r"clk_bm", "south"),
    (r"rst_bm_n", "south"),
    (r"scan_.*", "south"),
]

CONFIG_VARIABLES = [
    "DESIGN_NAME", "DIE_AREA", "CORE_AREA", "CORE_UTILIZATION", "CORE_ASPECT_RATIO",
    "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
    "M6_BAND_COUNT", "M6_BAND_PITCH", "M6_BAND_HEIGHT",
]


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []
        self.notes = []
        self.groups = {}

    def fail(self, item, text, group=None):
        # repeats of one kind of fault print once, with their count
        if group is not None:
            key = (item, group)
            if key in self.groups:
                self.groups[key][1] += 1
                return
            self.groups[key] = [len(self.failures), 0]
        self.failures.append((item, text))

    def lines(self):
        counts = {index: extra for index, extra in self.groups.values()}
        for index, (item, text) in enumerate(self.failures):
            extra = counts.get(index, 0)
            yield f"FAIL {item}: {text}" + (f" (and {extra} more)" if extra else "")

    def note(self, text):
        self.notes.append(text)


def tokens_of(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    result = []
    for match in re.finditer(r'"[^"]*"|#[^\n]*|[^\s;]+|;', text):
        token = match.group(0)
        if token.startswith("#"):
            continue
        result.append(token)
    return result


class Stream:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.index = 0

    def more(self):
        return self.index < len(self.tokens)

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            raise InputError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token != value:
            raise InputError(f"{self.path}: expected '{value}', found '{token}' (token {self.index})")

    def number(self):
        token = self.take()
        try:
            return float(token)
        except ValueError:
            raise InputError(f"{self.path}: expected a number, found '{token}' (token {self.index})")

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name=None):
        while True:
            token = self.take()
            if token == "END" and (name is None or self.peek() == name):
                if name:
                    self.take()
                return


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.obstructions = []

    def is_block(self):
        return self.cls.startswith("BLOCK")

    def is_cell(self):
        return self.cls.startswith("CORE") or self.cls.startswith("ENDCAP")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []

    def is_supply(self):
        return self.use in ("POWER", "GROUND")


class Library:
    def __init__(self):
        self.layers = {}
        self.routing = []
        self.vias = {}
        self.sites = {}
        self.macros = {}
        self.files = []

    def layer_index(self, name):
        return self.routing.index(name) if name in self.routing else None


def read_rects(stream, shapes):
    layer = None
    while True:
        word = stream.peek()
        if word == "END":
            stream.take()
            return
        words = stream.statement()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [w for w in words[1:] if w not in ("MASK",)]
            if words[1] == "MASK":
                values = words[3:]
            try:
                x0, y0, x1, y1 = (float(v) for v in values[:4])
            except ValueError:
                raise InputError(f"{stream.path}: bad RECT {' '.join(words)}")
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def read_macro(stream, library, name):
    macro = Macro(name)
    while True:
        word = stream.peek()
        if word == "END" and stream.peek(1) == name:
            stream.take()
            stream.take()
            break
        if word == "PIN":
            stream.take()
            pin = Pin(stream.take())
            while True:
                word = stream.peek()
                if word == "END" and stream.peek(1) == pin.name:
                    stream.take()
                    stream.take()
                    break
                if word == "PORT":
                    stream.take()
                    read_rects(stream, pin.shapes)
                    continue
                words = stream.statement()
                if words and words[0] == "DIRECTION":
                    pin.direction = words[1]
                elif words and words[0] == "USE":
                    pin.use = words[1]
            macro.pins[pin.name] = pin
            continue
        if word == "OBS":
            stream.take()
            read_rects(stream, macro.obstructions)
            continue
        words = stream.statement()
        if words and words[0] == "CLASS":
            macro.cls = " ".join(words[1:])
        elif words and words[0] == "SIZE":
            try:
                macro.width = float(words[1])
                macro.height = float(words[3])
            except (ValueError, IndexError):
                raise InputError(f"{stream.path}: bad SIZE in {name}")
    library.macros[name] = macro


def read_lef(path, library):
    stream = Stream(path)
    library.files.append(path)
    while stream.more():
        word = stream.peek()
        if word == "END" and stream.peek(1) == "LIBRARY":
            break
        if word in ("MACRO", "LAYER", "VIA", "SITE", "VIARULE", "NONDEFAULTRULE"):
            stream.take()
            name = stream.take()
            if word == "MACRO":
                read_macro(stream, library, name)
            elif word == "LAYER":
                properties = {}
                while not (stream.peek() == "END" and stream.peek(1) == name):
                    words = stream.statement()
                    if words and words[0] in ("TYPE", "DIRECTION", "WIDTH") and words[0] not in properties:
                        properties[words[0]] = words[1]
                stream.take()
                stream.take()
                library.layers[name] = properties
                if properties.get("TYPE") == "ROUTING":
                    library.routing.append(name)
            elif word == "VIA":
                layers = []
                while not (stream.peek() == "END" and stream.peek(1) == name):
                    words = stream.statement()
                    if words and words[0] == "LAYER":
                        layers.append(words[1])
                stream.take()
                stream.take()
                library.vias[name] = layers
            elif word == "SITE":
                while not (stream.peek() == "END" and stream.peek(1) == name):
                    words = stream.statement()
                    if words and words[0] == "SIZE":
                        library.sites[name] = (float(words[1]), float(words[3]))
                stream.take()
                stream.take()
            else:
                stream.skip_block(name)
            continue
        if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            stream.take()
            stream.skip_block(word)
            continue
        if word == "BEGINEXT":
            while stream.take() != "ENDEXT":
                pass
            continue
        stream.statement()


# DEF

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.placed = False
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"


class Port:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []
        self.placed = False
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"


class Design:
    def __init__(self):
        self.name = None
        self.scale = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.special_shapes = []
        self.net_shapes = []
        self.placement_blockages = []
        self.layer_blockages = []
        self.vias = {}


def points_of(words, start):
    values = []
    index = start
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        values.append(words[index + 1:end])
        index = end + 1
    return values, index


def read_route(words, index, scale, library, design, special, net_name, sink):
    layer = None
    width = 0.0
    last = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
            continue
        if word == "+":
            return index
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            index += 2
            last = None
            width = 0.0
            if special and index < len(words) and re.fullmatch(r"-?\d+(\.\d+)?", words[index]):
                width = float(words[index]) / scale
                index += 1
            elif not special:
                width = float(library.layers.get(layer, {}).get("WIDTH", 0.0))
            continue
        if word in ("TAPER", "VIRTUAL"):
            index += 1
            continue
        if word in ("TAPERRULE", "MASK"):
            index += 2
            continue
        if word == "RECT":
            values = words[index + 2:index + 6]
            try:
                dx0, dy0, dx1, dy1 = (float(v) / scale for v in values)
            except ValueError:
                raise InputError(f"{net_name}: bad RECT in route")
            if last:
                sink.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1, net_name))
            index += 7
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            try:
                x = last[0] if values[0] == "*" else float(values[0]) / scale
                y = last[1] if values[1] == "*" else float(values[1]) / scale
            except (ValueError, IndexError, TypeError):
                raise InputError(f"{net_name}: bad point ( {' '.join(values)} )")
            point = (x, y)
            if last is not None and layer:
                # special wires end at their points, other wires run half a width beyond
                half = width / 2.0
                along_x = half if not special or last[0] == x else 0.0
                along_y = half if not special or last[1] == y else 0.0
                sink.append((layer, min(last[0], x) - along_x, min(last[1], y) - along_y,
                             max(last[0], x) + along_x, max(last[1], y) + along_y, net_name))
            last = point
            index = end + 1
            continue
        # a via at the last point
        if last is not None:
            for via_layer in design.vias.get(word, library.vias.get(word, [])):
                sink.append((via_layer, last[0], last[1], last[0], last[1], net_name))
        index += 1
    return index


def read_def(path, library):
    stream = Stream(path)
    design = Design()
    section = None
    while stream.more():
        word = stream.peek()
        if word == "END":
            stream.take()
            name = stream.take()
            if name == "DESIGN":
                break
            if name != section:
                raise InputError(f"{path}: END {name} outside its section")
            section = None
            continue
        if section is None and word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                                        "REGIONS", "GROUPS", "SCANCHAINS", "NONDEFAULTRULES", "FILLS",
                                        "STYLES", "PINPROPERTIES", "SLOTS", "COMPONENTMASKSHIFT",
                                        "PROPERTYDEFINITIONS"):
            section = word
            if word == "PROPERTYDEFINITIONS":
                stream.take()
            else:
                stream.statement()
            continue
        words = stream.statement()
        if not words:
            continue
        if section is None:
            read_def_statement(words, design, path, library)
        elif words[0] == "-":
            try:
                read_def_item(section, words, design, library)
            except (ValueError, IndexError) as error:
                raise InputError(f"{path}: cannot parse {section} item '{' '.join(words[:8])}' ({error})")
        elif section == "PROPERTYDEFINITIONS":
            continue
        else:
            raise InputError(f"{path}: cannot parse '{' '.join(words[:8])}' in {section}")
    if design.die is None:
        raise InputError(f"{path}: no DIEAREA")
    return design


def read_def_statement(words, design, path, library):
    head = words[0]
    try:
        if head == "DESIGN":
            design.name = words[1]
        elif head == "UNITS":
            design.scale = float(words[3])
        elif head == "DIEAREA":
            points, _ = points_of(words, 1)
            xs = [float(p[0]) / design.scale for p in points]
            ys = [float(p[1]) / design.scale for p in points]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif head == "ROW":
            site = words[2]
            x = float(words[3]) / design.scale
            y = float(words[4]) / design.scale
            count_x, count_y, step_x = 1, 1, 0.0
            if "DO" in words:
                at = words.index("DO")
                count_x = int(words[at + 1])
                count_y = int(words[at + 3])
                if "STEP" in words:
                    step_x = float(words[words.index("STEP") + 1]) / design.scale
            if site not in library.sites:
                raise InputError(f"{path}: row site {site} is in no LEF")
            site_w, site_h = library.sites[site]
            width = step_x * (count_x - 1) + site_w if count_x > 1 else site_w
            design.rows.append((x, y, x + width, y + site_h * count_y))
    except (ValueError, IndexError):
        raise InputError(f"{path}: cannot parse '{' '.join(words[:8])}'")


def read_def_item(section, words, design, library):
    scale = design.scale
    if section == "COMPONENTS":
        component = Component(words[1], words[2])
        index = 3
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                component.placed = True
                component.x = float(words[index + 3]) / scale
                component.y = float(words[index + 4]) / scale
                component.orient = words[index + 6]
                index += 7
            else:
                index += 1
        design.components[component.name] = component
    elif section == "PINS":
        port = Port(words[1])
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key == "NET":
                port.net = words[index + 2]
                index += 3
            elif key == "DIRECTION":
                port.direction = words[index + 2]
                index += 3
            elif key == "USE":
                port.use = words[index + 2]
                index += 3
            elif key == "LAYER":
                layer = words[index + 2]
                points, index = points_of(words, words.index("(", index))
                (x0, y0), (x1, y1) = ((float(p[0]) / scale, float(p[1]) / scale) for p in points[:2])
                port.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif key in ("PLACED", "FIXED", "COVER"):
                port.placed = True
                port.x = float(words[index + 3]) / scale
                port.y = float(words[index + 4]) / scale
                port.orient = words[index + 6]
                index += 7
            else:
                index += 2
        design.ports[port.name] = port
    elif section in ("NETS", "SPECIALNETS"):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            connections.append(tuple(words[index + 1:end][:2]))
            index = end + 1
        if section == "NETS":
            design.nets[name] = connections
        sink = design.special_shapes if section == "SPECIALNETS" else design.net_shapes
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = read_route(words, index + 1, scale, library, design, section == "SPECIALNETS", name, sink)
            elif words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                points, index = points_of(words, index + 3)
                (x0, y0), (x1, y1) = ((float(p[0]) / scale, float(p[1]) / scale) for p in points[:2])
                sink.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), name))
            else:
                index += 1
    elif section == "BLOCKAGES":
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        index = 2
        while index < len(words):
            if words[index] == "RECT":
                points, index = points_of(words, index + 1)
                (x0, y0), (x1, y1) = ((float(p[0]) / scale, float(p[1]) / scale) for p in points[:2])
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if kind == "PLACEMENT":
                    design.placement_blockages.append(box)
                else:
                    design.layer_blockages.append((layer,) + box)
            else:
                index += 1
    elif section == "VIAS":
        name = words[1]
        layers = []
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers = [words[at + 1], words[at + 3]]
        for index, word in enumerate(words):
            if word == "RECT" and index + 1 < len(words):
                layers.append(words[index + 1])
        design.vias[name] = [layer for layer in layers if layer in library.routing]


# config.mk, read by make itself so that every assignment form and function works

def read_config(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    lines = [f"$(info @@{name}=$({name}))" for name in CONFIG_VARIABLES]
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write(f"include {os.path.abspath(path)}\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("all: ;\n")
        dump = handle.name
    environment = dict(os.environ)
    environment.setdefault("DESIGN_CONFIG", os.path.abspath(path))
    try:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-R", "-f", dump, "all",
                                 f"DESIGN_CONFIG={os.path.abspath(path)}"],
                                capture_output=True, text=True, env=environment, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"{path}: cannot evaluate ({error})")
    finally:
        os.unlink(dump)
    if result.returncode != 0:
        raise InputError(f"{path}: cannot evaluate: {result.stderr.strip().splitlines()[-1:]}")
    values = {}
    for line in result.stdout.splitlines():
        if line.startswith("@@"):
            name, _, value = line[2:].partition("=")
            if value.strip():
                values[name] = value.strip()
    return values


def config_number(config, name, path, report):
    if name not in config:
        return None
    try:
        return float(config[name].split()[0])
    except ValueError:
        report.fail("input", f"{path}: {name} = '{config[name]}' is not a number")
        return None


# geometry

ORIENT_MATRIX = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def placed_rect(macro, x, y, orient, rect):
    a, b, c, d = ORIENT_MATRIX[orient]
    corners = [(0, 0), (macro.width, 0), (0, macro.height), (macro.width, macro.height)]
    moved = [(a * px + b * py, c * px + d * py) for px, py in corners]
    shift_x = x - min(p[0] for p in moved)
    shift_y = y - min(p[1] for p in moved)
    x0, y0, x1, y1 = rect
    points = [(a * px + b * py + shift_x, c * px + d * py + shift_y) for px, py in ((x0, y0), (x1, y1))]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def bbox(macro, component):
    return placed_rect(macro, component.x, component.y, component.orient, (0, 0, macro.width, macro.height))


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def expand(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def pin_side(macro, component):
    box = bbox(macro, component)
    votes = {}
    for pin in macro.pins.values():
        if pin.is_supply():
            continue
        for shape in pin.shapes:
            rect = placed_rect(macro, component.x, component.y, component.orient, shape[1:])
            distances = {"west": rect[0] - box[0], "east": box[2] - rect[2],
                         "south": rect[1] - box[1], "north": box[3] - rect[3]}
            side = min(distances, key=distances.get)
            votes[side] = votes.get(side, 0) + 1
    return max(votes, key=votes.get) if votes else None


NORMALS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def port_edge(port, die):
    if not port.placed or not port.shapes:
        return None
    edges = []
    for shape in port.shapes:
        x0, y0, x1, y1 = placed_rect_port(port, shape[1:])
        if abs(x0 - die[0]) < 1e-3:
            edges.append("west")
        if abs(x1 - die[2]) < 1e-3:
            edges.append("east")
        if abs(y0 - die[1]) < 1e-3:
            edges.append("south")
        if abs(y1 - die[3]) < 1e-3:
            edges.append("north")
    return edges[0] if len(set(edges)) == 1 else ("corner" if edges else "inside")


def placed_rect_port(port, rect):
    a, b, c, d = ORIENT_MATRIX[port.orient]
    points = [(a * px + b * py + port.x, c * px + d * py + port.y) for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


# checks

def bands_from_config(config, height, report, path):
    names = ("M6_BAND_COUNT", "M6_BAND_PITCH", "M6_BAND_HEIGHT")
    if not all(name in config for name in names):
        return None
    try:
        count = int(float(config["M6_BAND_COUNT"]))
        pitch = float(config["M6_BAND_PITCH"])
        band = float(config["M6_BAND_HEIGHT"])
    except ValueError:
        report.fail("input", f"{path}: M6 band settings are not numbers")
        return None
    middle = height / 2.0
    first = -(count - 1) / 2.0
    return [(middle + (first + k) * pitch - band / 2.0, middle + (first + k) * pitch + band / 2.0)
            for k in range(count)]


def check_bands_share(bands, height, report, where):
    share = sum(high - low for low, high in bands) / height
    report.note(f"reserved M6 bands: {len(bands)}, {100 * share:.1f}% of the height ({where})")
    if share < BAND_SHARE_MIN:
        report.fail("bands", f"the reserved M6 bands cover {100 * share:.1f}% of the partition height, "
                             f"short of a third")
    for low, high in bands:
        if low < 0 or high > height:
            report.fail("bands", f"band {low:.3f}-{high:.3f} um lies outside the partition")


def in_bands(y0, y1, bands):
    return [band for band in bands if y0 < band[1] - 1e-6 and y1 > band[0] + 1e-6]


def check_partition_lef(macro, bands, report):
    for pin in macro.pins.values():
        for layer, x0, y0, x1, y1 in pin.shapes:
            if layer == "M6" and in_bands(y0, y1, bands):
                report.fail("bands", f"{macro.name} pin {pin.name} has an M6 shape at y {y0:.3f}-{y1:.3f} um "
                                     f"inside a reserved band", "lef pin")
    for layer, x0, y0, x1, y1 in macro.obstructions:
        hits = in_bands(y0, y1, bands) if layer == "M6" else []
        if hits:
            report.fail("bands", f"{macro.name} obstructs M6 at y {y0:.3f}-{y1:.3f} um over the reserved band "
                                 f"{hits[0][0]:.3f}-{hits[0][1]:.3f} um", "lef obstruction")


def check(arguments):
    report = Report()
    library = Library()
    try:
        for path in arguments.lef:
            read_lef(path, library)
        design = read_def(arguments.def_file, library)
        config = read_config(arguments.config)
        part_config = read_config(arguments.part_config) if arguments.part_config else None
    except InputError as error:
        report.fail("input", str(error))
        return report

    level = arguments.level or design.name
    if level not in (TOP, PARTITION):
        report.fail("input", f"{arguments.def_file}: design {design.name} is neither {TOP} nor {PARTITION}; "
                             f"give --level")
        return report
    if config.get("DESIGN_NAME") and config["DESIGN_NAME"] != design.name:
        report.fail("input", f"{arguments.config} is for {config['DESIGN_NAME']}, the DEF for {design.name}")

    missing = sorted({c.master for c in design.components.values() if c.master not in library.macros})
    if missing:
        report.fail("input", f"no LEF for {', '.join(missing[:5])}" + (" and more" if len(missing) > 5 else ""))
        return report

    die = design.die
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    if design.rows:
        core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
                max(r[2] for r in design.rows), max(r[3] for r in design.rows))
    else:
        report.fail("input", f"{arguments.def_file}: no rows")
        return report
    if "CORE_AREA" in config:
        try:
            values = [float(v) for v in config["CORE_AREA"].split()]
            core = (values[0], values[1], values[2], values[3])
        except (ValueError, IndexError):
            report.fail("input", f"{arguments.config}: CORE_AREA = '{config['CORE_AREA']}'")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    macros = []
    cells = []
    unplaced = []
    for component in design.components.values():
        macro = library.macros[component.master]
        if not component.placed:
            unplaced.append(component.name)
            continue
        if macro.is_block():
            macros.append((component, macro, bbox(macro, component)))
        elif macro.is_cell():
            cells.append((component, macro, bbox(macro, component)))
    if unplaced:
        report.fail("input", f"{len(unplaced)} instances are not placed (first {unplaced[0]})")

    partitions = [(c, m, b) for c, m, b in macros if m.name == PARTITION]
    memories = [(c, m, b) for c, m, b in macros if m.name != PARTITION]

    # utilisation
    used = sum(m.width * m.height for _, m, _ in cells) + sum(m.width * m.height for _, m, _ in macros)
    utilisation = 100.0 * used / core_area
    report.note(f"die {die_w:.3f} x {die_h:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    spares = sum(c.name.startswith(SPARE_PREFIX) for c, _, _ in cells)
    report.note(f"utilisation {utilisation:.1f}% ({len(cells) - spares} cells and taps, {spares} spare cells, "
                f"{len(macros)} macros)")
    if level == PARTITION:
        low, high = PARTITION_UTILISATION
        if not low <= utilisation <= high:
            report.fail("utilisation", f"core utilisation {utilisation:.1f}% with macros, outside {low:.0f} to {high:.0f}%")
        target = config_number(config, "CORE_UTILIZATION", arguments.config, report)
        if target is not None and not low <= target <= high:
            report.fail("utilisation", f"CORE_UTILIZATION = {target:g} outside {low:.0f} to {high:.0f}%")

    # outline
    aspect = die_w / die_h
    report.note(f"aspect {aspect:.4f}")
    if level == PARTITION:
        if abs(aspect - 1.0) > PARTITION_ASPECT_TOLERANCE:
            report.fail("outline", f"partition outline {die_w:.3f} x {die_h:.3f} um is {aspect:.3f}:1, "
                                   f"not within {100 * PARTITION_ASPECT_TOLERANCE:.0f}% of square")
        ratio = config_number(config, "CORE_ASPECT_RATIO", arguments.config, report)
        if ratio is not None and abs(ratio - 1.0) > PARTITION_ASPECT_TOLERANCE:
            report.fail("outline", f"CORE_ASPECT_RATIO = {ratio:g}, not within 10% of square")
    else:
        if abs(aspect / TOP_ASPECT - 1.0) > TOP_ASPECT_TOLERANCE:
            report.fail("outline", f"top outline {die_w:.3f} x {die_h:.3f} um is {aspect:.3f}:1, "
                                   f"not within {100 * TOP_ASPECT_TOLERANCE:.0f}% of 3:2")

    # channels and the partition array
    vertical_channel = []
    if level == TOP:
        named = {c.name: (c, m, b) for c, m, b in partitions}
        expected = [f"u_part{p}" for p in range(4)]
        if sorted(named) != expected:
            report.fail("channel", f"expected partitions {', '.join(expected)}, found {', '.join(sorted(named)) or 'none'}")
        else:
            box = {name: named[name][2] for name in expected}
            if not (box["u_part0"][0] < box["u_part1"][0] and box["u_part2"][0] < box["u_part3"][0]
                    and box["u_part0"][1] > box["u_part2"][1] and box["u_part1"][1] > box["u_part3"][1]):
                report.fail("channel", "partitions are not u_part0 north-west, u_part1 north-east, "
                                       "u_part2 south-west, u_part3 south-east")
            gaps = {
                "vertical channel, north": box["u_part1"][0] - box["u_part0"][2],
                "vertical channel, south": box["u_part3"][0] - box["u_part2"][2],
                "horizontal channel, west": box["u_part0"][1] - box["u_part2"][3],
                "horizontal channel, east": box["u_part1"][1] - box["u_part3"][3],
            }
            for where, gap in gaps.items():
                report.note(f"{where}: {gap:.3f} um")
                if gap <= 0 or gap > CHANNEL_MAX_UM + 1e-6:
                    report.fail("channel", f"{where} is {gap:.3f} um, not within 0 to {CHANNEL_MAX_UM:g} um")
            for west, east in (("u_part0", "u_part1"), ("u_part2", "u_part3")):
                low = max(box[west][1], box[east][1])
                high = min(box[west][3], box[east][3])
                if box[east][0] > box[west][2] and high > low:
                    vertical_channel.append((box[west][2], low, box[east][0], high))

    # keep-outs
    halo_x = config_number(config, "MACRO_ROWS_HALO_X", arguments.config, report)
    halo_y = config_number(config, "MACRO_ROWS_HALO_Y", arguments.config, report)
    if halo_x is None or halo_y is None:
        report.fail("keepout", f"{arguments.config} sets no MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y, "
                               f"so the memory keep-out is unknown")
    else:
        for component, macro, box in memories:
            zone = expand(box, halo_x, halo_y)
            inside = [c.name for c, _, b in cells if overlaps(b, zone)]
            if inside:
                report.fail("keepout", f"{len(inside)} cells inside the keep-out of {component.name} "
                                       f"({halo_x:g} x {halo_y:g} um), first {inside[0]}")
    for area in vertical_channel:
        inside = [c.name for c, _, b in cells if overlaps(b, area)]
        if inside:
            report.fail("keepout", f"{len(inside)} cells in the vertical channel at x {area[0]:.3f}-{area[2]:.3f} um, "
                                   f"first {inside[0]}")

    # memory spacing along the rows
    for component, macro, box in memories:
        for edge_gap, side in ((box[0] - core[0], "west"), (core[2] - box[2], "east")):
            if 1e-3 < edge_gap < MACRO_SPACING_UM - 1e-6:
                report.fail("spacing", f"{component.name} stands {edge_gap:.3f} um from the {side} core edge, "
                                       f"neither flush nor {MACRO_SPACING_UM:g} um")
        for other, other_macro, other_box in macros:
            if other is component or (other_macro.name != PARTITION and other.name < component.name):
                continue
            if other_box[1] >= box[3] - 1e-6 or box[1] >= other_box[3] - 1e-6:
                continue
            gap = max(other_box[0] - box[2], box[0] - other_box[2])
            if 1e-3 < gap < MACRO_SPACING_UM - 1e-6:
                report.fail("spacing", f"{component.name} and {other.name} share rows {gap:.3f} um apart, "
                                       f"neither abutted nor {MACRO_SPACING_UM:g} um")

    # macro orientation
    centre = ((core[0] + core[2]) / 2.0, (core[1] + core[3]) / 2.0)
    for component, macro, box in memories:
        side = pin_side(macro, component)
        if side is None:
            report.fail("orientation", f"{macro.name} has no signal pins in its LEF")
            continue
        middle = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        normal = NORMALS[side]
        if normal[0] * (centre[0] - middle[0]) + normal[1] * (centre[1] - middle[1]) <= 0:
            report.fail("orientation", f"{component.name} ({component.orient}) turns its pins {side}, "
                                       f"away from the logic")
    if level == TOP:
        for component, macro, box in partitions:
            match = re.fullmatch(r"u_part(\d)", component.name)
            if not match:
                continue
            north = int(match.group(1)) < 2
            wanted = ("N", "south") if north else ("FS", "north")
            side = pin_side(macro, component)
            if component.orient != wanted[0] or side != wanted[1]:
                report.fail("orientation", f"{component.name} is {component.orient} with its pins {side}; "
                                           f"it must be {wanted[0]} with its pins {wanted[1]}, "
                                           f"towards the horizontal channel")

    # pin sides
    for port in design.ports.values():
        if port.use in ("POWER", "GROUND"):
            continue
        edge = port_edge(port, die)
        if edge is None:
            report.fail("pins", f"pin {port.name} is not placed", "unplaced")
            continue
        if level == PARTITION:
            if edge != "south":
                report.fail("pins", f"pin {port.name} is on the {edge} edge, not the south edge facing the channel",
                            "side")
            continue
        wanted = next((side for pattern, side in TOP_EDGES if re.fullmatch(pattern, port.name.split("[")[0])), None)
        if wanted is None:
            report.fail("pins", f"pin {port.name} has no edge in the pin plan", "plan")
        elif edge != wanted:
            report.fail("pins", f"pin {port.name} is on the {edge} edge, not the {wanted} edge", wanted)
    if level == TOP:
        clock = design.ports.get("clk_core")
        if clock and clock.placed and abs(clock.y - (die[1] + die[3]) / 2.0) > 0.1 * die_h:
            report.fail("pins", f"clk_core at y {clock.y:.3f} um is not at the middle of the west edge")
        completions = [p.x for p in design.ports.values() if p.name.startswith("cmp_") and p.placed]
        if completions and (min(completions) < die[0] + die_w / 3.0 or max(completions) > die[2] - die_w / 3.0):
            report.fail("pins", f"completion pins span x {min(completions):.3f}-{max(completions):.3f} um, "
                                f"outside the middle third of the north edge")

    # scan chains
    check_scan(design, library, level, arguments.stitched, report)

    # routing layers
    wanted = MAX_LAYER[level]
    setting = config.get("MAX_ROUTING_LAYER")
    if setting is None:
        report.fail("layers", f"{arguments.config} sets no MAX_ROUTING_LAYER")
    elif setting != wanted:
        report.fail("layers", f"MAX_ROUTING_LAYER is {setting}, the {level} routes to {wanted}")
    top_index = library.layer_index(wanted)
    if top_index is None:
        report.fail("input", f"layer {wanted} is in no technology LEF")
    else:
        above = sorted({s[0] for s in design.net_shapes
                        if library.layer_index(s[0]) is not None and library.layer_index(s[0]) > top_index})
        if above:
            report.fail("layers", f"signal wires on {', '.join(above)}, above {wanted}")
        for port in design.ports.values():
            for shape in port.shapes:
                index = library.layer_index(shape[0])
                if port.use not in ("POWER", "GROUND") and index is not None and index > top_index:
                    report.fail("layers", f"pin {port.name} on {shape[0]}, above {wanted}", "pin")
        if level == PARTITION:
            supply_above = sorted({s[0] for s in design.special_shapes
                                   if library.layer_index(s[0]) is not None and library.layer_index(s[0]) > top_index})
            if supply_above:
                report.fail("layers", f"supply shapes on {', '.join(supply_above)}, above {wanted}")

    # reserved M6 bands
    partition_macro = library.macros.get(PARTITION)
    if level == PARTITION:
        bands = bands_from_config(config, die_h, report, arguments.config)
        where = arguments.config
        if bands is None:
            bands = sorted((b[2] - die[1], b[4] - die[1]) for b in design.layer_blockages
                           if b[0] == "M6" and b[1] <= die[0] + 1e-3 and b[3] >= die[2] - 1e-3)
            where = "the DEF's M6 blockages across the die"
        if not bands:
            report.fail("bands", "no reserved M6 bands are set (M6_BAND_COUNT, M6_BAND_PITCH, M6_BAND_HEIGHT)")
        else:
            check_bands_share(bands, die_h, report, where)
            for layer, x0, y0, x1, y1, net in design.special_shapes + design.net_shapes:
                if layer == "M6":
                    hits = in_bands(y0 - die[1], y1 - die[1], bands)
                    if hits:
                        report.fail("bands", f"net {net} has an M6 shape at y {y0:.3f}-{y1:.3f} um inside "
                                             f"the band {hits[0][0]:.3f}-{hits[0][1]:.3f} um", "net")
            for port in design.ports.values():
                for shape in port.shapes:
                    rect = placed_rect_port(port, shape[1:])
                    if shape[0] == "M6" and in_bands(rect[1] - die[1], rect[3] - die[1], bands):
                        report.fail("bands", f"pin {port.name} has an M6 shape inside a reserved band", "pin")
            if partition_macro:
                check_partition_lef(partition_macro, bands, report)
    else:
        if part_config is None:
            report.fail("bands", "the top check needs --part-config to know the partition's reserved M6 bands")
        elif partition_macro is None:
            report.fail("input", f"no LEF for {PARTITION}")
        else:
            bands = bands_from_config(part_config, partition_macro.height, report, arguments.part_config)
            if not bands:
                report.fail("bands", f"{arguments.part_config} sets no reserved M6 bands "
                                     f"(M6_BAND_COUNT, M6_BAND_PITCH, M6_BAND_HEIGHT)")
            else:
                check_bands_share(bands, partition_macro.height, report, arguments.part_config)
                check_partition_lef(partition_macro, bands, report)
        # vias onto the partitions' M6 supply pins are expected; straps are not
        for layer, x0, y0, x1, y1, net in design.special_shapes:
            if layer != "M6" or x0 == x1 or y0 == y1:
                continue
            for component, macro, box in partitions:
                if overlaps((x0, y0, x1, y1), box):
                    report.fail("bands", f"top supply net {net} has an M6 strap over {component.name}", "strap")
                    break
    return report


def check_scan(design, library, level, stitched_required, report):
    count = CHAINS[level]
    inputs = sorted(p for p in design.ports if re.fullmatch(r"scan_in\[\d+\]", p))
    outputs = sorted(p for p in design.ports if re.fullmatch(r"scan_out\[\d+\]", p))
    if len(inputs) != count or len(outputs) != count:
        report.fail("scan", f"{len(inputs)} scan_in and {len(outputs)} scan_out pins, {count} of each wanted")
        return
    loads = {}
    drivers_of = {}
    for name, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                drivers_of.setdefault(name, []).append(("PIN", pin))
            loads.setdefault(name, []).append((instance, pin))
    net_of_pin = {}
    for name, connections in design.nets.items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = name
    for port in design.ports.values():
        if port.net:
            net_of_pin[("PIN", port.name)] = port.net
            if (("PIN", port.name)) not in loads.setdefault(port.net, []):
                loads[port.net].append(("PIN", port.name))

    def follow(instance, pin):
        component = design.components.get(instance)
        if component is None:
            return []
        macro = library.macros[component.master]
        if macro.name == PARTITION:
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            return [net_of_pin.get((instance, f"scan_out[{match.group(1)}]"))] if match else []
        # through a scan flop's scan input, or through a buffer or inverter; a clocked
        # cell entered on any other pin ends the trace
        clocked = any(p.use == "CLOCK" for p in macro.pins.values())
        inputs = [p for p in macro.pins.values()
                  if p.direction == "INPUT" and not p.is_supply() and p.use != "CLOCK"]
        outputs = [p for p in macro.pins.values() if p.direction == "OUTPUT" and not p.is_supply()]
        buffer = macro.is_cell() and not clocked and len(inputs) == 1 and inputs[0].name == pin
        if pin in SCAN_INPUT_PINS or buffer:
            return [net_of_pin.get((instance, p.name)) for p in outputs]
        return []

    loose, lengths, own = [], [], []
    chained = set()
    for chain in range(count):
        start = net_of_pin.get(("PIN", f"scan_in[{chain}]"))
        sinks = [c for c in loads.get(start, []) if c[0] != "PIN"] if start else []
        if not sinks:
            loose.append(chain)
            continue
        reached = set()
        flops = 0
        seen = set()
        frontier = [start]
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                    if match:
                        reached.add(int(match.group(1)))
                    continue
                if pin in SCAN_INPUT_PINS:
                    flops += 1
                    chained.add(instance)
                frontier.extend(follow(instance, pin))
        if reached != {chain}:
            where = ", ".join(f"scan_out[{r}]" for r in sorted(reached)) or "no scan_out"
            report.fail("scan", f"chain {chain} runs from scan_in[{chain}] to {where}")
        else:
            lengths.append(f"{chain}:{flops}")
        if flops:
            own.append(chain)
    if lengths:
        report.note(f"scan chains traced, scan flops at this level: {' '.join(lengths)}")

    # Spare flops stand apart from the chains, with clock and scan pins tied low.
    flops = [c for c in design.components.values()
             if library.macros[c.master].is_cell() and any(p in SCAN_INPUT_PINS for p in library.macros[c.master].pins)]
    spares = [c for c in flops if c.name.startswith(SPARE_PREFIX)]
    report.note(f"{len(flops) - len(spares)} scan flops, {len(spares)} spare flops apart from the chains")
    for spare in spares:
        if spare.name in chained:
            report.fail("scan", f"spare flop {spare.name} is on a scan chain")
        macro = library.macros[spare.master]
        for pin in macro.pins.values():
            if pin.direction != "INPUT" or pin.is_supply():
                continue
            net = net_of_pin.get((spare.name, pin.name))
            tied = net is not None and any(
                instance != "PIN" and design.components[instance].master.startswith("TIELO")
                for instance, _ in loads.get(net, []) if instance in design.components or instance == "PIN")
            if not tied:
                report.fail("scan", f"spare flop {spare.name}: {pin.name} is not tied low")
    if own:
        left = [c.name for c in flops if not c.name.startswith(SPARE_PREFIX) and c.name not in chained]
        if left:
            report.fail("scan", f"{len(left)} scan flops on no chain, such as {left[0]}")
    # a chain that only passes through a partition says nothing of this level's stitching
    loose_text = ("chain " if len(loose) == 1 else "chains ") + ", ".join(map(str, loose))
    if own and loose:
        report.fail("scan", f"{loose_text} not stitched while {', '.join(map(str, own))} are")
    elif loose and stitched_required:
        report.fail("scan", f"{loose_text} not stitched")
    elif loose:
        report.note(f"scan chains not stitched yet: {len(loose)}")


def parse(argv):
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed level.")
    parser.add_argument("case", nargs="?", help="a test case folder holding 'args' and, for a bad input, 'expect'")
    parser.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--config", help="the level's flow config.mk")
    parser.add_argument("--part-config", help="the partition's config.mk, for its reserved M6 bands (top)")
    parser.add_argument("--lef", nargs="+", action="extend", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--level", choices=[TOP, PARTITION], help="default: the DEF's design name")
    parser.add_argument("--stitched", action="store_true", help="every scan chain must be stitched")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the case fails as its 'expect' says")
    return parser.parse_args(argv)


def case_arguments(folder):
    path = os.path.join(folder, "args")
    if not os.path.isfile(path):
        raise InputError(f"{folder}: no file 'args'")
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            words.extend(shlex.split(line))
    resolved = []
    for word in words:
        word = os.path.expandvars(word)
        if not word.startswith("-") and not os.path.isabs(word):
            word = os.path.normpath(os.path.join(folder, word))
        resolved.append(word)
    expected = []
    expect_path = os.path.join(folder, "expect")
    if os.path.isfile(expect_path):
        with open(expect_path) as handle:
            expected = [line.split("#", 1)[0].strip() for line in handle if line.split("#", 1)[0].strip()]
    return resolved, expected


def main(argv):
    arguments = parse(argv)
    expected = []
    if arguments.case:
        try:
            words, expected = case_arguments(arguments.case)
        except InputError as error:
            print(f"FAIL input: {error}")
            return 1
        expect_fail = arguments.expect_fail
        arguments = parse(words)
        arguments.expect_fail = expect_fail
    for name in ("def_file", "config"):
        if getattr(arguments, name) is None:
            print(f"FAIL input: --{name.replace('_file', '')} is missing")
            return 1
    if not arguments.lef:
        print("FAIL input: --lef is missing")
        return 1

    report = check(arguments)
    for note in report.notes:
        print(f"note: {note}")
    for line in report.lines():
        print(line)
    failed_items = {item for item, _ in report.failures}

    if arguments.expect_fail:
        if not report.failures:
            print("FAIL expect: the check passed on an input that must fail")
            return 1
        unseen = [item for item in expected if item not in failed_items]
        if unseen:
            print(f"FAIL expect: no failure of {', '.join(unseen)}")
            return 1
        print(f"expected failure seen: {', '.join(sorted(failed_items))}")
        return 0
    if report.failures:
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
