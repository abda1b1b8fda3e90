#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import layout_db

LEF_HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                         "CLEARANCEMEASURE", "USEMINSPACING")
LEF_SHAPES = ("RECT", "POLYGON", "PATH", "VIA")
DEF_PLACEMENT = ("PLACED", "FIXED", "COVER")
LISTED_DIFFERENCES = 20


class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        with layout_db.open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                line = re.sub(r"(^|\s)#.*", "", line)
                self.words.extend((word, number) for word in re.findall(r'"[^"]*"|;|[^\s;]+', line))
        self.position = 0

    def error(self, text):
        line = self.words[min(self.position, len(self.words) - 1)][1] if self.words else 0
        return layout_db.LayoutError(f"{self.path}:{line}: {text}")

    def done(self):
        return self.position >= len(self.words)

    def peek(self):
        if self.done():
            raise self.error("file ends inside a block")
        return self.words[self.position][0]

    def next(self):
        word = self.peek()
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def end(self, name):
        if self.next() != "END" or self.next() != name:
            self.position -= 1
            raise self.error(f"expected END {name}")


def quantize(text, units, tokens):
    try:
        return round(float(text) * units)
    except ValueError:
        raise tokens.error(f"not a number: {text}") from None


# LEF abstract

def read_abstract(path):
    tokens = Tokens(path)
    units = 1000
    macros = []
    while not tokens.done():
        word = tokens.peek()
        if word == "MACRO":
            macros.append(read_macro(tokens, units))
        elif word == "UNITS":
            tokens.next()
            while tokens.peek() != "END":
                words = tokens.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
            tokens.end("UNITS")
        elif word == "END":
            tokens.end("LIBRARY")
            break
        elif word in LEF_HEADER_STATEMENTS:
            tokens.statement()
        else:
            raise tokens.error(f"unread LEF statement {word}")
    if len(macros) != 1:
        raise layout_db.LayoutError(f"{path}: {len(macros)} macros, one abstract expected")
    macros[0]["units"] = units
    return macros[0]


def read_macro(tokens, units):
    tokens.next()
    name = tokens.next()
    macro = {"name": name, "header": {}, "pins": {}, "obstructions": 0}
    while True:
        word = tokens.peek()
        if word == "PIN":
            read_pin(tokens, macro, units)
        elif word == "OBS":
            tokens.next()
            while tokens.peek() != "END":
                if tokens.statement()[0] in LEF_SHAPES:
                    macro["obstructions"] += 1
            tokens.next()
        elif word == "END":
            tokens.end(name)
            return macro
        else:
            words = tokens.statement()
            if words[0] in ("SIZE", "ORIGIN"):
                numbers = [quantize(value, units, tokens) for value in words[1:] if value not in ("BY", "(", ")")]
                text = (" BY " if words[0] == "SIZE" else " ").join(f"{value / units:.3f}" for value in numbers)
            else:
                text = " ".join(words[1:])
            macro["header"].setdefault(words[0], []).append(text)


def read_pin(tokens, macro, units):
    tokens.next()
    name = tokens.next()
    pin = {"attributes": {"USE": "SIGNAL"}, "ports": []}
    macro["pins"][name] = pin
    while True:
        word = tokens.peek()
        if word == "PORT":
            tokens.next()
            pin["ports"].append(read_port(tokens, units))
        elif word == "END":
            tokens.end(name)
            break
        else:
            words = tokens.statement()
            if not words[0].startswith("ANTENNA"):
                pin["attributes"][words[0]] = " ".join(words[1:])
    pin["ports"].sort()


def read_port(tokens, units):
    shapes = []
    layer = None
    width = None
    while tokens.peek() != "END":
        words = tokens.statement()
        key = words[0]
        if key == "LAYER":
            layer = " ".join(words[1:])
            continue
        if key == "CLASS":
            shapes.append(("CLASS", words[1], 0))
            continue
        if key == "WIDTH":
            width = quantize(words[1], units, tokens)
            continue
        if key not in LEF_SHAPES:
            raise tokens.error(f"unread PORT statement {key}")
        body = words[1:]
        mask = 0
        if body[:1] == ["MASK"]:
            mask = int(body[1])
            body = body[2:]
        if "ITERATE" in body:
            raise tokens.error(f"{key} ITERATE is not read")
        if key == "VIA":
            shapes.append(("VIA", body[-1], mask) + tuple(quantize(value, units, tokens)
                                                          for value in body[:-1] if value not in ("(", ")")))
            continue
        if layer is None:
            raise tokens.error(f"{key} before any LAYER")
        numbers = [quantize(value, units, tokens) for value in body if value not in ("(", ")")]
        if key == "RECT":
            if len(numbers) != 4:
                raise tokens.error("RECT without four coordinates")
            left, right = sorted(numbers[0::2])
            bottom, top = sorted(numbers[1::2])
            numbers = [left, bottom, right, top]
        elif key == "PATH":
            numbers = [width or 0] + numbers
        shapes.append((key, layer, mask) + tuple(numbers))
    tokens.next()
    return tuple(sorted(shapes))


def shape_text(shape, units):
    kind, name, mask = shape[:3]
    numbers = " ".join(f"{value / units:.3f}" for value in shape[3:])
    text = f"{name} {kind}" if kind != "CLASS" else f"CLASS {name}"
    return f"{text}{f' MASK {mask}' if mask else ''} {numbers}".rstrip()


def shape_difference(reference, candidate, units):
    reference_shapes = collections.Counter(shape for port in reference for shape in port)
    candidate_shapes = collections.Counter(shape for port in candidate for shape in port)
    only_reference = sorted((reference_shapes - candidate_shapes).elements())
    only_candidate = sorted((candidate_shapes - reference_shapes).elements())
    if not only_reference and not only_candidate:
        return f"the same shapes grouped into {len(reference)} ports in the reference, {len(candidate)} in the candidate"
    parts = []
    for shapes, side in ((only_reference, "reference"), (only_candidate, "candidate")):
        if shapes:
            more = f" and {len(shapes) - 1} more" if len(shapes) > 1 else ""
            parts.append(f"{shape_text(shapes[0], units)}{more} only in the {side}")
    return ", ".join(parts)


def compare_abstracts(reference, candidate):
    differences = []
    pin_differences = []
    units = reference["units"]
    if reference["units"] != candidate["units"]:
        differences.append(f"LEF database units: {reference['units']} in the reference, "
                           f"{candidate['units']} in the candidate")
    if reference["name"] != candidate["name"]:
        differences.append(f"LEF macro name: {reference['name']} in the reference, {candidate['name']} in the candidate")
    for key in sorted(set(reference["header"]) | set(candidate["header"])):
        before = "; ".join(reference["header"].get(key, ["none"]))
        after = "; ".join(candidate["header"].get(key, ["none"]))
        if before != after:
            differences.append(f"LEF {key}: {before} in the reference, {after} in the candidate")
    if "SIZE" not in reference["header"]:
        differences.append("LEF SIZE: none in the reference")

    shapes = 0
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if name not in candidate["pins"]:
            pin_differences.append(f"LEF pin {name}: only in the reference")
            continue
        if name not in reference["pins"]:
            pin_differences.append(f"LEF pin {name}: only in the candidate")
            continue
        before = reference["pins"][name]
        after = candidate["pins"][name]
        shapes += sum(len(port) for port in before["ports"])
        for key in sorted(set(before["attributes"]) | set(after["attributes"])):
            first = before["attributes"].get(key, "none")
            second = after["attributes"].get(key, "none")
            if first != second:
                pin_differences.append(f"LEF pin {name}: {key} {first} in the reference, {second} in the candidate")
        if not before["ports"]:
            pin_differences.append(f"LEF pin {name}: no PORT in the reference")
        if before["ports"] != after["ports"]:
            pin_differences.append(f"LEF pin {name}: shapes differ, {shape_difference(before['ports'], after['ports'], units)}")
    return differences, pin_differences, len(reference["pins"]), shapes


# DEF layout

def read_layout(path, masters):
    layout = {"name": "", "units": None, "die": None, "macros": {}, "pins": {}}
    components = {}
    with layout_db.open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                layout["name"] = words[1]
            elif words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif words[0] == "COMPONENTS":
                for text in layout_db.statements(handle, "COMPONENTS"):
                    layout_db.parse_component(text, components)
            elif words[0] == "PINS":
                for text in layout_db.statements(handle, "PINS"):
                    read_def_pin(path, text, layout["pins"])
    if layout["units"] is None or not layout["die"]:
        raise layout_db.LayoutError(f"{path}: no UNITS or no DIEAREA")
    if not components:
        raise layout_db.LayoutError(f"{path}: no components")
    for name, component in components.items():
        if layout_db.is_macro(layout_db.master_of(masters, component["master"])):
            layout["macros"][name] = component
    return layout


def read_def_pin(path, text, pins):
    words = text.replace("(", " ( ").replace(")", " ) ").rstrip(" ;").split()
    if len(words) < 2 or words[0] != "-":
        raise layout_db.LayoutError(f"{path}: unread pin {text[:80]}")
    name = words[1]
    pin = {"NET": "none", "SPECIAL": "no", "DIRECTION": "none", "USE": "SIGNAL"}
    ports = []
    items = " ".join(words[2:]).split("+")
    for item in items[1:]:
        fields = [field for field in item.split() if field not in ("(", ")")]
        if not fields:
            raise layout_db.LayoutError(f"{path}: pin {name} has an empty item")
        key = fields[0]
        if key == "PORT" or (not ports and key in ("LAYER", "POLYGON", "VIA") + DEF_PLACEMENT):
            ports.append({"placement": "UNPLACED", "shapes": []})
            if key == "PORT":
                continue
        if key in ("NET", "DIRECTION", "USE"):
            pin[key] = fields[1]
        elif key == "SPECIAL":
            pin[key] = "yes"
        elif key in ("LAYER", "POLYGON", "VIA"):
            ports[-1]["shapes"].append(" ".join(item.split()))
        elif key in DEF_PLACEMENT:
            ports[-1]["placement"] = " ".join(item.split())
        elif key.startswith("ANTENNA"):
            continue
        else:
            raise layout_db.LayoutError(f"{path}: pin {name} has an unread item {key}")
    pin["PORT"] = tuple(sorted((port["placement"], tuple(sorted(port["shapes"]))) for port in ports))
    pins[name] = pin


def port_text(ports):
    return " | ".join(f"{' '.join(shapes[:2])}{' ...' if len(shapes) > 2 else ''} {placement}"
                      for placement, shapes in ports[:2]) + (" | ..." if len(ports) > 2 else "")


def die_text(numbers):
    return " ".join(f"( {x} {y} )" for x, y in zip(numbers[0::2], numbers[1::2]))


def placement_text(component):
    return (f"{component['master']} {component['status']} ( {component['x']} {component['y']} ) "
            f"{component['orient']}")


def compare_layouts(reference, candidate):
    differences = []
    for key, label in (("name", "design name"), ("units", "database units")):
        if reference[key] != candidate[key]:
            differences.append(f"DEF {label}: {reference[key]} in the reference, {candidate[key]} in the candidate")

    die_differences = []
    if reference["die"] != candidate["die"]:
        die_differences.append(f"DEF die area: {die_text(reference['die'])} in the reference, "
                               f"{die_text(candidate['die'])} in the candidate")

    macro_differences = []
    for name in sorted(set(reference["macros"]) | set(candidate["macros"])):
        if name not in candidate["macros"]:
            macro_differences.append(f"DEF macro {name}: only in the reference")
        elif name not in reference["macros"]:
            macro_differences.append(f"DEF macro {name}: only in the candidate")
        else:
            before = placement_text(reference["macros"][name])
            after = placement_text(candidate["macros"][name])
            if before != after:
                macro_differences.append(f"DEF macro {name}: {before} in the reference, {after} in the candidate")

    pin_differences = []
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if name not in candidate["pins"]:
            pin_differences.append(f"DEF pin {name}: only in the reference")
            continue
        if name not in reference["pins"]:
            pin_differences.append(f"DEF pin {name}: only in the candidate")
            continue
        before = reference["pins"][name]
        after = candidate["pins"][name]
        for key in ("NET", "SPECIAL", "DIRECTION", "USE"):
            if before[key] != after[key]:
                pin_differences.append(f"DEF pin {name}: {key} {before[key]} in the reference, "
                                       f"{after[key]} in the candidate")
        if before["PORT"] != after["PORT"]:
            pin_differences.append(f"DEF pin {name}: {port_text(before['PORT'])} in the reference, "
                                   f"{port_text(after['PORT'])} in the candidate")
    return differences, die_differences, macro_differences, pin_differences


def report(verdict_text, differences, listed):
    count = len(differences)
    print(f"{'FAIL' if differences else 'PASS'}  {verdict_text}"
          + (f", {count} difference{'s' if count > 1 else ''}" if differences else ""))
    for text in differences:
        if listed[0] < LISTED_DIFFERENCES:
            print(f"FAIL  {text}")
        listed[0] += 1
    return len(differences)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-reference", help="abstract LEF of the 900 MHz A0 level")
    parser.add_argument("--lef-candidate", help="abstract LEF of the version that must fit its slot")
    parser.add_argument("--def-reference", help="final DEF of the 900 MHz A0 level")
    parser.add_argument("--def-candidate", help="final DEF of the version that must fit its slot")
    parser.add_argument("--lef", nargs="*", default=None, help="LEFs of every master in the DEFs")
    args = parser.parse_args()

    failures = 0
    listed = [0]
    compared = 0
    try:
        abstracts = (args.lef_reference, args.lef_candidate)
        layouts = (args.def_reference, args.def_candidate)
        for pair, label in ((abstracts, "--lef-reference and --lef-candidate"),
                            (layouts, "--def-reference and --def-candidate")):
            if (pair[0] is None) != (pair[1] is None):
                raise layout_db.LayoutError(f"{label} must be given together")
        if abstracts[0] is None and layouts[0] is None:
            raise layout_db.LayoutError("neither a LEF pair nor a DEF pair is given")

        # abstracts
        if abstracts[0] is not None:
            reference = read_abstract(abstracts[0])
            candidate = read_abstract(abstracts[1])
            header, pin_differences, pins, shapes = compare_abstracts(reference, candidate)
            size = "; ".join(reference["header"].get("SIZE", ["none"]))
            failures += report(f"LEF macro: {reference['name']}, SIZE {size} um", header, listed)
            failures += report(f"LEF pins: {pins} pins and {shapes} port shapes compared", pin_differences, listed)
            print(f"INFO  LEF obstructions: {reference['obstructions']} shapes in the reference, "
                  f"{candidate['obstructions']} in the candidate, not compared")
            compared += 1
        else:
            print("INFO  LEF: no abstracts given, not compared")

        # layouts
        if layouts[0] is not None:
            masters = layout_db.read_lef(args.lef or layout_db.kit_lef_files())
            reference = read_layout(layouts[0], masters)
            candidate = read_layout(layouts[1], masters)
            header, die, macros, pins = compare_layouts(reference, candidate)
            failures += report(f"DEF design: {reference['name']}, {reference['units']} units per um", header, listed)
            failures += report(f"DEF die area: {die_text(reference['die'])}", die, listed)
            failures += report(f"DEF macros: {len(reference['macros'])} instances compared", macros, listed)
            failures += report(f"DEF pins: {len(reference['pins'])} pins compared", pins, listed)
            compared += 1
        else:
            print("INFO  DEF: no layouts given, not compared")
    except (layout_db.LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  input: {error}")
        print("same slot: FAIL")
        return 1

    if listed[0] > LISTED_DIFFERENCES:
        print(f"FAIL  {listed[0] - LISTED_DIFFERENCES} more differences not listed")
    print(f"same slot: {'FAIL' if failures or not compared else 'PASS'}")
    return 1 if failures or not compared else 0


if __name__ == "__main__":
    sys.exit(main())
