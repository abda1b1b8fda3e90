#!/usr/bin/env python3
import argparse
import json
import re
import sys

FUNCTIONS = {
    "nand2": 2, "nor2": 2, "and2": 2, "or2": 2, "nand3": 3, "nor3": 3, "nand4": 4, "nor4": 4,
    "inv": 1, "aoi21": 3, "oai21": 3, "xor2": 2, "buf": 1,
}


def word(text):
    if not text or re.search(r"[{}\\\s]", text):
        raise ValueError(f"name {text!r} cannot be passed on")
    if re.search(r"[\[\]$;\"]", text):
        return "{" + text + "}"
    return text


def main():
    parser = argparse.ArgumentParser(description="the B1 patch as Tcl lists for the router's shell")
    parser.add_argument("patch", help="patch description (JSON)")
    args = parser.parse_args()

    try:
        with open(args.patch) as handle:
            patch = json.load(handle)
        lines = []
        names = set()
        for gate in patch["gates"]:
            function = gate["function"]
            if function not in FUNCTIONS:
                raise ValueError(f"gate {gate['name']}: no spare has function {function}")
            pins = gate["pins"]
            if "Y" not in pins or len(pins) != FUNCTIONS[function] + 1:
                raise ValueError(f"gate {gate['name']}: {function} needs {FUNCTIONS[function]} inputs and Y")
            if gate["name"] in names:
                raise ValueError(f"gate {gate['name']} is named twice")
            names.add(gate["name"])
            pin_words = " ".join(f"{word(pin)} {word(net)}" for pin, net in sorted(pins.items()))
            lines.append(f"gate {word(gate['name'])} {function} {{{pin_words}}}")
        for rewire in patch.get("rewire", []):
            lines.append(f"rewire {word(rewire['instance'])} {word(rewire['pin'])} {word(rewire['net'])}")
        for net in patch.get("new_nets", []):
            lines.append(f"new {word(net)}")
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
        print(f"FAIL: {args.patch}: {error}", file=sys.stderr)
        return 1
    if not names:
        print(f"FAIL: {args.patch}: the patch has no gate", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
