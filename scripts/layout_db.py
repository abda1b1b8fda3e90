import glob
import gzip
import os
import re

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class LayoutError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise LayoutError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def flow_home():
    if not os.environ.get("FLOW_HOME"):
        raise LayoutError("FLOW_HOME is not set")
    return os.environ["FLOW_HOME"]


def kit_lef_files():
    platform = os.path.join(flow_home(), "platforms", "asap7", "lef")
    files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    files.append(os.path.join(platform, "fakeregfile_128x64.lef"))
    return files


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"name": words[1], "class": "", "width": 0.0, "height": 0.0, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    master["width"] = float(words[1])
                    master["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in master["pins"]:
                        pin = None
                    elif words[1] == master["name"]:
                        master = None
    if not masters:
        raise LayoutError("no LEF macro read")
    return masters


def statements(handle, end):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + end):
            if text:
                yield " ".join(text)
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise LayoutError(f"section {end} has no end")


def read_def(path, nets=False):
    design = {"name": "", "units": 1000, "die": None, "rows": [], "components": {}, "nets": {}, "pins": {}}
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                design["name"] = words[1]
            elif key == "UNITS":
                design["units"] = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif key == "ROW":
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]), "step": int(words[11])})
            elif key == "COMPONENTS":
                for text in statements(handle, "COMPONENTS"):
                    parse_component(text, design["components"])
            elif key == "PINS":
                for text in statements(handle, "PINS"):
                    match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
                    if match:
                        design["pins"][match.group(1)] = match.group(2)
            elif key == "NETS" and nets:
                for text in statements(handle, "NETS"):
                    parse_net(text, design["nets"])
    if design["die"] is None or not design["components"]:
        raise LayoutError(f"{path}: no die area or no components")
    return design


def parse_component(text, components):
    match = re.match(r"-\s+(\S+)\s+(\S+)", text)
    if not match:
        raise LayoutError(f"unread component: {text[:80]}")
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    components[match.group(1)] = {
        "master": match.group(2),
        "status": place.group(1) if place else "UNPLACED",
        "x": int(place.group(2)) if place else None,
        "y": int(place.group(3)) if place else None,
        "orient": place.group(4) if place else None,
    }


def parse_net(text, nets):
    match = re.match(r"-\s+(\S+)", text)
    if not match:
        raise LayoutError(f"unread net: {text[:80]}")
    body = text.split("+", 1)[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    nets[match.group(1)] = {"connections": connections, "use": use.group(1) if use else "SIGNAL"}


def is_physical(master_name):
    return master_name.startswith(PHYSICAL_PREFIXES)


def is_macro(master):
    return master["class"].startswith("BLOCK")


def core_area_um2(design):
    units = design["units"]
    rows = design["rows"]
    if not rows:
        raise LayoutError("no rows")
    left = min(row["x"] for row in rows)
    right = max(row["x"] + row["count"] * row["step"] for row in rows)
    bottom = min(row["y"] for row in rows)
    row_height = min((b["y"] - a["y"]) for a, b in zip(rows, rows[1:]) if b["y"] > a["y"])
    top = max(row["y"] for row in rows) + row_height
    return (right - left) * (top - bottom) / units / units


def master_of(masters, name):
    if name not in masters:
        raise LayoutError(f"master {name} is in no LEF read")
    return masters[name]
