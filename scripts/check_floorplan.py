#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

# targets of the specification, sections Floorplan, Pins, Scan and clock gating and Budgets
UTILIZATION_TARGET = 55.0
MACRO_MASTER = "fakeregfile_128x64"
MACRO_COUNT = 8
LOGIC_CHANNEL_MIN = 14.0
LANE_MASTER = "wfe_lane"
LANE_COUNT = 8
LANE_CHANNEL_MAX = 12.0
OUTLINE_RATIO = 1.5
OUTLINE_TOLERANCE = 0.005
STRIP_HEIGHT = 30.0
STRIP_TOLERANCE = 0.1
SOUTH_PIN_LAYERS = {"M3", "M5"}
CHAIN_MAX = 800
LANE_TOP_LAYER = 6
TOP_TOP_LAYER = 7
SOUTH_GROUPS = ["m0", "m1", "m2", "m3", "s", "m4", "m5", "m6", "m7"]
WEST_PORTS = ["clk", "scan_clk", "rst_n", "scan_mode", "scan_en", "scan_in", "scan_out"]
BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB|CKINV)")
SCAN_FLOP = "SDFH*"
# spare cells stand outside the chains
SPARE_PREFIX = "spare_"

# a DEF transform maps a point of a shape to the placed frame
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}
ORIENT_NAMES = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


class Unreadable(Exception):
    pass


def place_rect(rect, orient, width, height, x, y):
    corners = [ORIENTATIONS[orient](px, py, width, height) for px in (rect[0], rect[2]) for py in (rect[1], rect[3])]
    xs = [c[0] for c in corners]
    ys = [c[1] for c in corners]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def plain(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, slack=1e-6):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def layer_range(text):
    match = re.fullmatch(r"(M\d+)-(M\d+)", text.strip())
    if not match:
        raise Unreadable(f"layer range '{text}'")
    return layer_level(match.group(1)), layer_level(match.group(2))


# LEF: sizes, sites and pin shapes
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        lines = read_text(path, "LEF").splitlines()
        master = pin = site = None
        layer = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                master = {"size": None, "class": None, "pins": {}}
                masters[words[1]] = master
            elif words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if master is not None:
                    master["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and master is not None and pin is None:
                master["class"] = words[1]
            elif words[0] == "PIN" and master is not None:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                master["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["shapes"].append((layer, tuple(float(v) for v in words[-5:-1])))
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and master is not None and words[1] in master["pins"]:
                    pin = None
                elif master is not None and words[1] in masters and masters[words[1]] is master:
                    master = None
                elif site is not None and words[1] == site:
                    site = None
    for name, master in masters.items():
        if master["size"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE")
    return masters, sites


# DEF: the sections that the checks use
def def_statements(lines, start):
    text = []
    index = start
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.strip().startswith("END "):
            break
        text.append(line)
    tokens = " ".join(text).replace(";", " ; ").split()
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            if current:
                statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise Unreadable(f"statement without ';' at line {start}")
    return statements, index


def read_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise Unreadable("point expected near '" + " ".join(tokens[index:index + 4]) + "'")
    return float(tokens[index + 1]), float(tokens[index + 2]), index + 4


def read_def(path):
    lines = read_text(path, "DEF").splitlines()
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": [], "specialnets": {}, "vias": {}, "sections": set(), "routed_layers": set()}
    index = 0
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword in {"DIEAREA", "ROW"}:
            design["sections"].add(keyword)
        if keyword == "UNITS":
            design["units"] = float(words[3])
        elif keyword == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
            if len(numbers) != 4:
                raise Unreadable(f"DEF {path}: DIEAREA is not a rectangle")
            design["die"] = tuple(numbers)
        elif keyword == "ROW":
            if len(words) < 12 or words[6] != "DO":
                raise Unreadable(f"DEF {path}: row at line {index}")
            design["rows"].append({"name": words[1], "site": words[2], "x": float(words[3]), "y": float(words[4]),
                                   "orient": words[5], "count_x": int(words[7]), "count_y": int(words[9]),
                                   "step_x": float(words[11]) if len(words) > 11 else 0.0})
        elif keyword in DEF_SECTIONS:
            statements, index = def_statements(lines, index)
            design["sections"].add(keyword)
            if len(statements) != int(words[1]):
                raise Unreadable(f"DEF {path}: {keyword} holds {len(statements)} of {words[1]} entries")
            for tokens in statements:
                try:
                    DEF_SECTIONS[keyword](design, tokens)
                except (IndexError, ValueError):
                    raise Unreadable(f"DEF {path}: {keyword} entry '{' '.join(tokens[:8])}'")
        elif keyword in {"REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES",
                         "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"}:
            while index < len(lines) and not lines[index].strip().startswith("END " + keyword):
                index += 1
            index += 1
        elif keyword == "END" and words[1:2] == ["DESIGN"]:
            design["complete"] = True
    if design["units"] is None or not design.get("complete"):
        raise Unreadable(f"DEF {path} lacks its UNITS or END DESIGN")
    return design


def def_components(design, tokens):
    name, master = tokens[1], tokens[2]
    entry = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None, "halo": None}
    index = 3
    while index < len(tokens):
        if tokens[index] in {"PLACED", "FIXED", "COVER"}:
            entry["status"] = tokens[index]
            entry["x"], entry["y"], index = read_point(tokens, index + 1)
            entry["orient"] = tokens[index]
        elif tokens[index] == "HALO":
            offset = index + 2 if tokens[index + 1] == "SOFT" else index + 1
            entry["halo"] = tuple(float(v) for v in tokens[offset:offset + 4])
        index += 1
    design["components"][name] = entry


def def_pins(design, tokens):
    name = tokens[1]
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "NET":
            pin["net"] = tokens[index + 1]
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] != "(":
                index += 2
            x0, y0, index = read_point(tokens, index)
            x1, y1, index = read_point(tokens, index)
            pending.append((layer, (x0, y0, x1, y1)))
            continue
        elif token in {"PLACED", "FIXED", "COVER"}:
            x, y, index = read_point(tokens, index + 1)
            orient = tokens[index]
            for layer, rect in pending:
                shifted = place_rect(rect, orient, 0.0, 0.0, x, y)
                pin["shapes"].append((layer, shifted))
            pending = []
        index += 1
    pin["unplaced"] = bool(pending) or not pin["shapes"]
    design["pins"][name] = pin


def def_nets(design, tokens):
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] != "(":
            raise Unreadable(f"net {name}: '{tokens[index]}'")
        owner, pin = tokens[index + 1], tokens[index + 2]
        if owner == "*":
            raise Unreadable(f"net {name}: wildcard connection")
        connections.append((owner, pin))
        index += 3
        while tokens[index] != ")":
            index += 1
        index += 1
    while index < len(tokens):
        if tokens[index] in {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"} and index + 1 < len(tokens) \
                and tokens[index + 1] != "(":
            design["routed_layers"].add(tokens[index + 1])
        index += 1
    design["nets"][name] = connections


def def_blockages(design, tokens):
    entry = {"kind": tokens[1], "soft": False, "partial": False, "rects": []}
    index = 2
    while index < len(tokens):
        if tokens[index] == "SOFT":
            entry["soft"] = True
        elif tokens[index] == "PARTIAL":
            entry["partial"] = True
        elif tokens[index] == "RECT":
            x0, y0, index = read_point(tokens, index + 1)
            x1, y1, index = read_point(tokens, index)
            entry["rects"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            continue
        index += 1
    design["blockages"].append(entry)


# Special wiring is kept as its segments, each a string of its tokens without the routing status, so
# that two grids compare as multisets. The net's connections are left out, since they follow the cells.
SEGMENT_STARTS = {"ROUTED", "FIXED", "COVER"}
SHAPE_STARTS = {"SHIELD", "RECT", "POLYGON", "VIA"}
NET_ATTRIBUTES = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "FIXEDBUMP": 0, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
                  "VOLTAGE": 1, "PROPERTY": 2}


def def_specialnets(design, tokens):
    name = tokens[1]
    net = {"use": "SIGNAL", "segments": Counter()}
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    segment = None
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token == "+" and following in NET_ATTRIBUTES:
            if following == "USE":
                net["use"] = tokens[index + 2]
            index += 2 + NET_ATTRIBUTES[following]
            continue
        if token == "NEW" or (token == "+" and (following in SEGMENT_STARTS or following in SHAPE_STARTS)):
            if segment:
                net["segments"][" ".join(segment)] += 1
            segment = []
            if token == "+":
                index += 1
                if following in SHAPE_STARTS:
                    segment.append(following)
            index += 1
            continue
        if segment is None:
            raise Unreadable(f"special net {name}: '{token}' ahead of its wiring")
        segment.append(token)
        index += 1
    if segment:
        net["segments"][" ".join(segment)] += 1
    design["specialnets"][name] = net


def def_vias(design, tokens):
    design["vias"][tokens[1]] = " ".join(tokens[2:])


DEF_SECTIONS = {"COMPONENTS": def_components, "PINS": def_pins, "NETS": def_nets, "BLOCKAGES": def_blockages,
                "SPECIALNETS": def_specialnets, "VIAS": def_vias}


# settings, package constants and flow scripts
def read_text(path, kind):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{kind} {path}: {error.strerror}")


def read_settings(path):
    values = {}
    for line in read_text(path, "settings").splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def script_text(folder):
    paths = sorted(Path(folder).glob("*.tcl"))
    if not paths:
        raise Unreadable(f"no Tcl scripts in {folder}")
    return "\n".join(path.read_text() for path in paths)


def read_chain_report(path):
    lines = read_text(path, "chain report").splitlines()
    report = {"flops": None, "chains": None, "lengths": {}}
    for line in lines:
        words = line.split()
        if line.startswith("#"):
            continue
        if len(words) == 2 and words[0] in {"flops", "chains"} and words[1].isdigit():
            report[words[0]] = int(words[1])
        elif len(words) == 3 and words[0] == "chain" and words[1].isdigit() and words[2].isdigit():
            report["lengths"][int(words[1])] = int(words[2])
        elif words:
            raise Unreadable(f"chain report {path}: line '{line}'")
    if report["flops"] is None or report["chains"] is None:
        raise Unreadable(f"chain report {path} lacks the flop or chain count")
    return report


# shared geometry
class Layout:
    def __init__(self, design, masters, sites):
        self.design = design
        self.masters = masters
        self.sites = sites
        self.scale = design["units"]

    def need(self, *sections):
        for section in sections:
            if section not in self.design["sections"]:
                raise Unreadable(f"the DEF has no {section}")

    def die(self):
        return tuple(v / self.scale for v in self.design["die"])

    def master(self, name):
        if name not in self.masters:
            raise Unreadable(f"no LEF for {name}")
        return self.masters[name]

    def box(self, name):
        entry = self.design["components"][name]
        width, height = self.master(entry["master"])["size"]
        if entry["orient"] in {"W", "E", "FW", "FE"}:
            width, height = height, width
        x, y = entry["x"] / self.scale, entry["y"] / self.scale
        return (x, y, x + width, y + height)

    def row_box(self, row):
        if row["site"] not in self.sites:
            raise Unreadable(f"no LEF for site {row['site']}")
        site_width, site_height = self.sites[row["site"]]
        x, y = row["x"] / self.scale, row["y"] / self.scale
        width = row["count_x"] * row["step_x"] / self.scale if row["count_x"] > 1 else site_width
        return (x, y, x + width, y + site_height * row["count_y"])

    def core(self):
        boxes = [self.row_box(row) for row in self.design["rows"]]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def placed_cells(self):
        for name, entry in self.design["components"].items():
            if entry["status"] == "UNPLACED":
                raise Unreadable(f"component {name} is not placed")
            yield name, entry

    def pin_edge(self, pin):
        die = self.die()
        edges = set()
        for layer, rect in pin["shapes"]:
            x0, y0, x1, y1 = (v / self.scale for v in rect)
            if abs(y0 - die[1]) < 1e-3:
                edges.add("south")
            if abs(y1 - die[3]) < 1e-3:
                edges.add("north")
            if abs(x0 - die[0]) < 1e-3:
                edges.add("west")
            if abs(x1 - die[2]) < 1e-3:
                edges.add("east")
        return "/".join(sorted(edges)) or "inside"

    def pin_x(self, pin):
        rect = pin["shapes"][0][1]
        return (rect[0] + rect[2]) / 2 / self.scale

    def pin_y(self, pin):
        rect = pin["shapes"][0][1]
        return (rect[1] + rect[3]) / 2 / self.scale

    def signal_pins(self):
        for name, pin in self.design["pins"].items():
            if pin["use"] in {"POWER", "GROUND"}:
                continue
            if pin["unplaced"]:
                raise Unreadable(f"pin {name} is not placed")
            yield name, pin


# scan chains traced through the netlist
def trace_chains(layout, stop_masters=()):
    design = layout.design
    net_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
    components = design["components"]

    def direction(owner, pin):
        if owner == "PIN":
            return "INPUT" if design["pins"][pin]["direction"] == "OUTPUT" else "OUTPUT"
        pins = layout.master(components[owner]["master"])["pins"]
        if pin not in pins:
            raise Unreadable(f"pin {pin} of {components[owner]['master']} is not in its LEF")
        return pins[pin]["direction"]

    def loads(net, seen):
        found = []
        for owner, pin in design["nets"].get(net, []):
            if direction(owner, pin) != "INPUT":
                continue
            if owner == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin))
                continue
            master = components[owner]["master"]
            if BUFFER_MASTERS.match(master):
                outputs = [p for p, d in layout.master(master)["pins"].items()
                           if d["direction"] == "OUTPUT" and (owner, p) in net_of]
                for output in outputs:
                    if net_of[(owner, output)] not in seen:
                        seen.add(net_of[(owner, output)])
                        found.extend(loads(net_of[(owner, output)], seen))
            elif fnmatch.fnmatch(master, SCAN_FLOP) and pin == "SI":
                found.append(("flop", owner))
            elif master in stop_masters and pin.startswith("scan_in["):
                found.append(("block", f"{owner}/{pin}"))
        return found

    chains = {}
    visited = {}
    problems = []
    inputs = sorted((int(m.group(1)), name) for name in design["pins"]
                    if (m := re.fullmatch(r"scan_in\[(\d+)\]", name)))
    for chain, port in inputs:
        net = net_of.get(("PIN", port))
        length = 0
        kind = end = None
        while net is not None:
            following = loads(net, {net})
            if len(following) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flops")
                break
            kind, name = following[0]
            if kind != "flop":
                end = name
                break
            if name in visited:
                problems.append(f"chain {chain} meets {name} a second time")
                break
            visited[name] = chain
            length += 1
            kind = None
            net = net_of.get((name, "QN"))
        chains[chain] = (length, kind, end)
    flops = [name for name, entry in components.items()
             if fnmatch.fnmatch(entry["master"], SCAN_FLOP) and not name.startswith(SPARE_PREFIX)]
    return chains, len(flops), len(visited), problems


# lane items
def lane_utilization(context):
    layout = context.layout()
    layout.need("COMPONENTS", "ROW")
    core = layout.core()
    area = 0.0
    for name, entry in layout.placed_cells():
        width, height = layout.master(entry["master"])["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    figure = 100.0 * area / core_area
    text = f"{figure:.1f}% (cells, taps and macros {area:.0f} um2 over the core {core_area:.0f} um2), bar {context.bar:.1f}%"
    if figure > UTILIZATION_TARGET:
        text += f"; above the specification's {UTILIZATION_TARGET:.0f}%"
    return figure <= context.bar, text


def lane_pins(context):
    layout = context.layout()
    layout.need("DIEAREA", "PINS")
    layers = set(context.setting("LANE_PIN_LAYERS").split())
    faults = []
    if layers != SOUTH_PIN_LAYERS:
        faults.append(f"LANE_PIN_LAYERS is {' '.join(sorted(layers))}")
    count = 0
    south = []
    for name, pin in layout.signal_pins():
        count += 1
        edge = layout.pin_edge(pin)
        if edge != "south":
            faults.append(f"{name} on the {edge} edge")
        else:
            south.append((layout.pin_x(pin), name, pin["shapes"][0][0], ""))
        for layer, rect in pin["shapes"]:
            if layer not in layers:
                faults.append(f"{name} on {layer}")
    if "clk" not in layout.design["pins"]:
        faults.append("no clk pin")
    faults += layer_runs(south)
    return not faults, f"{len(south)} of {count} pins on the south edge, pin layers {' '.join(sorted(layers))}", faults


# neighbouring pins of one group take turns on the two layers
def layer_runs(pins):
    faults = []
    pins.sort()
    for first, second in zip(pins, pins[1:]):
        if first[3] == second[3] and first[2] == second[2]:
            faults.append(f"{first[1]} and {second[1]} side by side on {first[2]}")
    return faults


def macro_pin_side(layout, name):
    entry = layout.design["components"][name]
    master = layout.master(entry["master"])
    width, height = master["size"]
    box = place_rect((0, 0, width, height), entry["orient"], width, height, 0.0, 0.0)
    west = east = 0
    for pin in master["pins"].values():
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        for layer, rect in pin["shapes"]:
            placed = place_rect(rect, entry["orient"], width, height, 0.0, 0.0)
            if placed[0] - box[0] < box[2] - placed[2]:
                west += 1
            else:
                east += 1
    if entry["orient"] in {"W", "E", "FW", "FE"}:
        return "north or south"
    return "west" if west > east else "east"


def lane_macros(context):
    layout = context.layout()
    layout.need("COMPONENTS", "ROW")
    halo = float(context.setting("LANE_MACRO_HALO"))
    pattern = context.setting("LANE_MACRO_PATTERN")
    sum_pattern = context.setting("LANE_SUM_PATTERN")
    key_pattern = context.setting("LANE_KEY_PATTERN")
    match = re.search(r"set column_orientation \{([^}]*)\}", context.scripts())
    if not match:
        raise Unreadable("the floorplan script states no column orientation")
    intended = [ORIENT_NAMES.get(word, word) for word in match.group(1).split()]
    core = layout.core()
    faults = []

    macros = {}
    for name, entry in layout.placed_cells():
        if layout.master(entry["master"])["class"] != "BLOCK":
            continue
        label = plain(name)
        if entry["master"] != MACRO_MASTER or not fnmatch.fnmatch(label, pattern):
            faults.append(f"unexpected block {label} ({entry['master']})")
            continue
        bank = re.search(r"\[(\d+)\]", label)
        kind = "sum" if fnmatch.fnmatch(label, sum_pattern) else "key" if fnmatch.fnmatch(label, key_pattern) else None
        if not bank or kind is None:
            faults.append(f"{label} has no bank or kind")
            continue
        macros[(int(bank.group(1)), kind)] = name
        if entry["status"] not in {"FIXED", "COVER"}:
            faults.append(f"{label} is {entry['status']}")
    if len(macros) != MACRO_COUNT:
        faults.append(f"{len(macros)} frame-buffer macros, expected {MACRO_COUNT}")

    narrowest = None
    for (bank, kind), name in sorted(macros.items()):
        entry = layout.design["components"][name]
        box = layout.box(name)
        label = plain(name)
        other = macros.get((bank, "key" if kind == "sum" else "sum"))
        if other and abs(layout.box(other)[0] - box[0]) > 1e-3:
            faults.append(f"bank {bank} macros stand at x {box[0]:.3f} and {layout.box(other)[0]:.3f}")
        if bank >= len(intended):
            faults.append(f"the floorplan states no orientation for bank {bank}")
        elif entry["orient"] != intended[bank]:
            faults.append(f"{label} in {entry['orient']} where the floorplan intends {intended[bank]}")
        if (box[1] + box[3]) / 2 < (core[1] + core[3]) / 2:
            faults.append(f"{label} has its centre in the south half")
        side = macro_pin_side(layout, name)
        if side == "west":
            gap = box[0] - core[0] - halo
            neighbours = [layout.box(n)[2] for n in macros.values() if n != name
                          and layout.box(n)[2] <= box[0] + 1e-6 and overlaps_y(layout.box(n), box)]
            if neighbours:
                gap = min(gap, box[0] - max(neighbours) - 2 * halo)
        elif side == "east":
            gap = core[2] - box[2] - halo
            neighbours = [layout.box(n)[0] for n in macros.values() if n != name
                          and layout.box(n)[0] >= box[2] - 1e-6 and overlaps_y(layout.box(n), box)]
            if neighbours:
                gap = min(gap, min(neighbours) - box[2] - 2 * halo)
        else:
            faults.append(f"{label} turns its pins {side}")
            continue
        narrowest = gap if narrowest is None else min(narrowest, gap)
        if gap < LOGIC_CHANNEL_MIN:
            faults.append(f"{label} pins face a channel of {gap:.2f} um")
    summary = f"{len(macros)} macros in {len({layout.box(n)[0] for n in macros.values()})} columns"
    if narrowest is not None:
        summary += f", pins face channels of {narrowest:.2f} um at least"
    return not faults, summary, faults


def overlaps_y(a, b):
    return a[1] < b[3] and b[1] < a[3]


def lane_keepouts(context):
    layout = context.layout()
    layout.need("COMPONENTS", "ROW")
    halo = float(context.setting("LANE_MACRO_HALO"))
    row_minimum = float(context.setting("LANE_ROW_MIN_WIDTH"))
    faults = []
    if row_minimum < LOGIC_CHANNEL_MIN:
        faults.append(f"LANE_ROW_MIN_WIDTH is {row_minimum} um")
    regions = placement_keepouts(layout, halo)
    faults += cells_in(layout, regions)
    shortest = None
    for row in layout.design["rows"]:
        box = layout.row_box(row)
        if not any(overlaps_y(box, region) for region, label in regions if label.startswith("halo")):
            continue
        width = box[2] - box[0]
        shortest = width if shortest is None else min(shortest, width)
        if width < LOGIC_CHANNEL_MIN - 1e-6:
            faults.append(f"row {row['name']} beside a macro is {width:.2f} um")
    summary = f"{len(regions)} macro halos and hard blockages"
    if shortest is not None:
        summary += f", rows beside the macros {shortest:.2f} um at least"
    return not faults, summary, faults


def placement_keepouts(layout, halo):
    regions = []
    for name, entry in layout.placed_cells():
        if layout.master(entry["master"])["class"] != "BLOCK":
            continue
        box = layout.box(name)
        left, bottom, right, top = [v / layout.scale for v in entry["halo"]] if entry["halo"] else (halo,) * 4
        regions.append(((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top), f"halo of {plain(name)}"))
    for blockage in layout.design["blockages"]:
        if blockage["kind"] == "PLACEMENT" and not blockage["soft"] and not blockage["partial"]:
            for rect in blockage["rects"]:
                regions.append((tuple(v / layout.scale for v in rect), "placement blockage"))
    return regions


def cells_in(layout, regions):
    faults = []
    for name, entry in layout.placed_cells():
        if layout.master(entry["master"])["class"] == "BLOCK":
            continue
        box = layout.box(name)
        for region, label in regions:
            if overlaps(box, region):
                faults.append(f"{plain(name)} ({entry['master']}) inside the {label}")
                break
    return faults


def chain_report_item(context, chains_name, limit_name):
    report = context.report()
    expected = context.constant(chains_name)
    limit = int(context.setting(limit_name))
    faults = []
    if limit > CHAIN_MAX:
        faults.append(f"{limit_name} is {limit}")
    if report["chains"] != expected or len(report["lengths"]) != expected:
        faults.append(f"{report['chains']} chains with {len(report['lengths'])} lengths, {chains_name} = {expected}")
    for chain, length in sorted(report["lengths"].items()):
        if length > CHAIN_MAX:
            faults.append(f"chain {chain} holds {length} flops")
    if sum(report["lengths"].values()) != report["flops"]:
        faults.append(f"chain lengths add up to {sum(report['lengths'].values())} of {report['flops']} flops")
    lengths = list(report["lengths"].values()) or [0]
    summary = f"{report['chains']} chains of {min(lengths)} to {max(lengths)} flops, {report['flops']} flops, {limit_name} {limit}"
    return not faults, summary, faults


def chain_trace_item(context, chains_name, lane_level):
    layout = context.layout()
    layout.need("PINS", "NETS", "COMPONENTS")
    expected = context.constant(chains_name)
    chains, flop_count, stitched, faults = trace_chains(layout, () if lane_level else (LANE_MASTER,))
    own = [length for length, kind, end in chains.values() if length]
    to_lanes = [end for length, kind, end in chains.values() if not length and kind == "block"]
    for chain, (length, kind, end) in sorted(chains.items()):
        if length and kind != "port":
            faults.append(f"chain {chain} ends at {end} after {length} flops")
        elif not length and kind != "block":
            faults.append(f"scan_in[{chain}] reaches {end} through no flop")
        if length > CHAIN_MAX:
            faults.append(f"chain {chain} holds {length} flops")
    if len(own) != expected:
        faults.append(f"{len(own)} chains through flops, {chains_name} = {expected}")
    if stitched != flop_count:
        faults.append(f"the chains hold {stitched} of {flop_count} scan flops")
    if not lane_level and len(to_lanes) != LANE_COUNT * context.constant("LANE_SCAN_CHAINS"):
        faults.append(f"{len(to_lanes)} chains pass to the lanes")
    if sorted(context.report()["lengths"].values()) != sorted(own):
        faults.append("traced chain lengths differ from the chain report")
    summary = f"{len(own)} chains of {min(own or [0])} to {max(own or [0])} flops traced from scan_in to scan_out"
    if not lane_level:
        summary += f", {len(to_lanes)} pass to the lanes"
    return not faults, summary, faults


def layers_item(context, top_level, setting_name):
    layout = context.layout()
    layout.need("PINS")
    faults = []
    ranges = []
    if setting_name:
        ranges.append((setting_name, context.setting(setting_name)))
    for match in re.finditer(r"^\s*set_routing_layers\s+(.*)$", context.scripts(), re.MULTILINE):
        words = match.group(1).split()
        for option, value in zip(words, words[1:]):
            if option in {"-signal", "-clock"}:
                if value.startswith("$::env("):
                    value = context.setting(value[7:-1])
                ranges.append((f"set_routing_layers {option}", value))
    if len(ranges) == (1 if setting_name else 0):
        raise Unreadable(f"no set_routing_layers in {context.args.scripts}")
    for label, text in ranges:
        low, high = layer_range(text)
        if low < 1 or high > top_level:
            faults.append(f"{label} {text} leaves M1 to M{top_level}")
    # the lane's supply pins count as well, since the top reaches them through M7 vias
    for name, pin in layout.design["pins"].items():
        if pin["use"] in {"POWER", "GROUND"} and top_level != LANE_TOP_LAYER:
            continue
        for layer, rect in pin["shapes"]:
            if layer_level(layer) > top_level:
                faults.append(f"pin {name} on {layer}")
    for layer in layout.design["routed_layers"]:
        if layer_level(layer) > top_level:
            faults.append(f"signal wires on {layer}")
    wires = " ".join(sorted(layout.design["routed_layers"])) or "none yet"
    summary = ", ".join(f"{label} {text}" for label, text in ranges)
    return not faults, f"{summary}, wire layers {wires}, limit M1 to M{top_level}", faults


# top items
def top_lanes(layout):
    lanes = {}
    for name, entry in layout.placed_cells():
        if entry["master"] == LANE_MASTER:
            match = re.search(r"(\d+)$", name)
            if not match:
                raise Unreadable(f"lane instance {name} has no index")
            lanes[int(match.group(1))] = name
    return lanes


def top_outline(context):
    layout = context.layout()
    layout.need("DIEAREA")
    die = layout.die()
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    error = abs(ratio / OUTLINE_RATIO - 1)
    text = f"{width:.3f} x {height:.3f} um, ratio {ratio:.4f} ({100 * error:.2f}% from 3:2)"
    return width > height and error <= OUTLINE_TOLERANCE, text


def top_lane_array(context):
    layout = context.layout()
    layout.need("COMPONENTS")
    lanes = top_lanes(layout)
    faults = []
    if sorted(lanes) != list(range(LANE_COUNT)):
        faults.append(f"lanes {sorted(lanes)}, expected 0 to {LANE_COUNT - 1}")
    for index, name in lanes.items():
        entry = layout.design["components"][name]
        if entry["orient"] != "N":
            faults.append(f"{name} in {entry['orient']}")
        if entry["status"] not in {"FIXED", "COVER"}:
            faults.append(f"{name} is {entry['status']}")
    rows = sorted({layout.box(name)[1] for name in lanes.values()})
    columns = sorted({layout.box(name)[0] for name in lanes.values()})
    if len(rows) != 2 or len(columns) != LANE_COUNT // 2:
        faults.append(f"lanes stand in {len(rows)} rows and {len(columns)} columns")
    else:
        for index, name in lanes.items():
            box = layout.box(name)
            place = (columns.index(box[0]), rows.index(box[1]))
            if place != (index // 2, index % 2):
                faults.append(f"{name} in column {place[0]}, row {place[1]}")
    return not faults, f"{len(lanes)} lanes in {len(rows)} rows of {len(columns)}, all R0", faults


def lane_channels(layout):
    boxes = {name: layout.box(name) for name in top_lanes(layout).values()}
    vertical = []
    horizontal = []
    for name, box in boxes.items():
        east = [(other[0], other_name) for other_name, other in boxes.items()
                if other[0] >= box[2] - 1e-6 and overlaps_y(other, box)]
        if east:
            edge, neighbour = min(east)
            vertical.append(((box[2], box[1], edge, box[3]), f"{name} and {neighbour}"))
        north = [(other[1], other_name) for other_name, other in boxes.items()
                 if other[1] >= box[3] - 1e-6 and other[0] < box[2] and box[0] < other[2]]
        if north:
            edge, neighbour = min(north)
            horizontal.append(((box[0], box[3], box[2], edge), f"{name} and {neighbour}"))
    return vertical, horizontal


def top_channels(context):
    layout = context.layout()
    layout.need("COMPONENTS")
    vertical, horizontal = lane_channels(layout)
    widths = [(rect[2] - rect[0], "vertical", lanes) for rect, lanes in vertical]
    widths += [(rect[3] - rect[1], "horizontal", lanes) for rect, lanes in horizontal]
    faults = [f"{kind} channel of {width:.3f} um between {lanes}" for width, kind, lanes in widths
              if width > LANE_CHANNEL_MAX + 1e-6 or width <= 0]
    if len(vertical) != 6 or len(horizontal) != 4:
        faults.append(f"{len(vertical)} vertical and {len(horizontal)} horizontal channels")
    summary = ", ".join(f"{kind} {min(w for w, k, l in widths if k == kind):.3f} to "
                        f"{max(w for w, k, l in widths if k == kind):.3f} um"
                        for kind in ("vertical", "horizontal") if any(k == kind for w, k, l in widths))
    return not faults, summary or "no channels", faults


def top_blockages(context):
    layout = context.layout()
    layout.need("COMPONENTS")
    vertical, horizontal = lane_channels(layout)
    hard = [tuple(v / layout.scale for v in rect) for blockage in layout.design["blockages"]
            if blockage["kind"] == "PLACEMENT" and not blockage["soft"] and not blockage["partial"]
            for rect in blockage["rects"]]
    faults = []
    for channel, lanes in vertical:
        if not any(contains(rect, channel) for rect in hard):
            faults.append(f"no hard blockage over the channel between {lanes}")
    regions = [(rect, "placement blockage") for rect in hard]
    regions += [(layout.box(name), f"lane {name}") for name in top_lanes(layout).values()]
    faults += cells_in(layout, regions)
    return not faults, f"{len(vertical)} vertical channels, {len(hard)} hard placement blockages", faults


def top_strip(context):
    layout = context.layout()
    layout.need("COMPONENTS", "DIEAREA")
    die = layout.die()
    boxes = [layout.box(name) for name in top_lanes(layout).values()]
    if not boxes:
        raise Unreadable("no lanes")
    height = min(box[1] for box in boxes) - die[1]
    good = abs(height / STRIP_HEIGHT - 1) <= STRIP_TOLERANCE
    return good, f"south strip {height:.3f} um tall (about {STRIP_HEIGHT:.0f} um)"


def top_channel_rows(context):
    layout = context.layout()
    layout.need("COMPONENTS", "ROW", "DIEAREA")
    die = layout.die()
    vertical, horizontal = lane_channels(layout)
    if not horizontal:
        return False, "no horizontal channel"
    bottom = max(rect[1] for rect, lanes in horizontal)
    top = min(rect[3] for rect, lanes in horizontal)
    rows = [layout.row_box(row) for row in layout.design["rows"]]
    inside = [box for box in rows if box[1] >= bottom - 1e-6 and box[3] <= top + 1e-6]
    full = [box for box in inside if box[0] <= die[0] + 1e-6 and box[2] >= die[2] - 1e-6]
    return bool(full) and len(full) == len(inside), \
        f"{len(full)} full-width rows of {len(inside)} in the horizontal channel ({bottom:.3f} to {top:.3f} um)"


def south_group(name):
    match = re.fullmatch(r"(m\d|s)_axis_(\w+?)(?:\[(\d+)\])?", name)
    if not match:
        return None
    return match.group(1), match.group(2), int(match.group(3)) if match.group(3) else -1


def top_pin_order(context):
    layout = context.layout()
    layout.need("DIEAREA", "PINS")
    faults = []
    south = []
    for name, pin in layout.signal_pins():
        edge = layout.pin_edge(pin)
        group = south_group(name)
        if group and edge != "south":
            faults.append(f"{name} on the {edge} edge")
        elif edge == "south":
            if not group:
                faults.append(f"{name} on the south edge")
            else:
                south.append((layout.pin_x(pin), name, group))
    south.sort()
    order = []
    for x, name, group in south:
        if not order or order[-1] != group[0]:
            order.append(group[0])
    if order != SOUTH_GROUPS:
        faults.append("groups from the west: " + " ".join(order))
    buses = {}
    for x, name, group in south:
        buses.setdefault(group[:2], []).append((x, group[2], name))
    for bus, bits in buses.items():
        indices = [bit for x, bit, name in bits]
        if indices != sorted(indices):
            first = next(bits[i][2] for i in range(1, len(bits)) if indices[i] < indices[i - 1])
            faults.append(f"{bus[0]}_axis_{bus[1]} bits descend at {first}")
    return not faults, f"{len(south)} south pins, groups " + " ".join(order), faults


def top_west_pins(context):
    layout = context.layout()
    layout.need("DIEAREA", "PINS", "COMPONENTS")
    die = layout.die()
    lanes = [layout.box(name) for name in top_lanes(layout).values()]
    strip_top = min(box[1] for box in lanes) if lanes else die[3]
    faults = []
    count = 0
    for name, pin in layout.signal_pins():
        base = name.split("[")[0]
        if base not in WEST_PORTS:
            continue
        count += 1
        edge = layout.pin_edge(pin)
        if edge != "west":
            faults.append(f"{name} on the {edge} edge")
        elif layout.pin_y(pin) > strip_top:
            faults.append(f"{name} at y {layout.pin_y(pin):.3f}, above the strip")
    for base in WEST_PORTS:
        if not any(name.split("[")[0] == base for name in layout.design["pins"]):
            faults.append(f"no {base} pin")
    return not faults, f"{count} clock, reset, mode and scan pins", faults


def top_pin_layers(context):
    layout = context.layout()
    layout.need("DIEAREA", "PINS")
    faults = []
    south = []
    for name, pin in layout.signal_pins():
        if layout.pin_edge(pin) != "south":
            continue
        group = south_group(name)
        south.append((layout.pin_x(pin), name, pin["shapes"][0][0], group[0] if group else name))
        for layer, rect in pin["shapes"]:
            if layer not in SOUTH_PIN_LAYERS:
                faults.append(f"{name} on {layer}")
    faults += layer_runs(south)
    count = len(south)
    return not faults, f"{count} south pins, layers {' '.join(sorted(SOUTH_PIN_LAYERS))} in turn", faults


# range revision against the base revision
def compare_pair(context, *sections):
    layout, base = context.layout(), context.base_layout()
    layout.need(*sections)
    base.need(*sections)
    if layout.scale != base.scale:
        raise Unreadable(f"units of {layout.scale:g} per micron against the base's {base.scale:g}")
    return layout, base


def differences(found, expected, label, describe):
    faults = []
    for key in sorted(set(expected) - set(found)):
        faults.append(f"{label(key)} of the base is missing")
    for key in sorted(set(found) - set(expected)):
        faults.append(f"{label(key)} is not in the base")
    for key in sorted(set(found) & set(expected)):
        if found[key] != expected[key]:
            faults.append(f"{label(key)}: {describe(found[key])}, base {describe(expected[key])}")
    return faults


def compare_outline(context):
    layout, base = compare_pair(context, "DIEAREA", "ROW")
    faults = []
    if layout.die() != base.die():
        faults.append("die " + " ".join(f"{v:.3f}" for v in layout.die()) + ", base "
                      + " ".join(f"{v:.3f}" for v in base.die()))

    def rows(side):
        return Counter((row["y"], row["x"], row["site"], row["orient"], row["count_x"], row["count_y"], row["step_x"])
                       for row in side.design["rows"])
    found, expected = rows(layout), rows(base)
    for row in sorted((expected - found).elements()):
        faults.append(f"row at {row[1] / base.scale:.3f} {row[0] / base.scale:.3f} of the base is missing or changed")
    for row in sorted((found - expected).elements()):
        faults.append(f"row at {row[1] / layout.scale:.3f} {row[0] / layout.scale:.3f} is not in the base")
    die = layout.die()
    return not faults, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {sum(found.values())} rows", faults


def block_placement(side):
    found = {}
    for name, entry in side.design["components"].items():
        master = side.masters.get(entry["master"])
        if master and master["class"] == "BLOCK":
            found[plain(name)] = (entry["master"], entry["status"], entry["x"], entry["y"], entry["orient"])
    return found


def compare_macros(context):
    layout, base = compare_pair(context, "COMPONENTS")
    found, expected = block_placement(layout), block_placement(base)
    if not expected:
        raise Unreadable("no macro in the base DEF (their LEF goes to --lef)")

    def describe(entry):
        master, status, x, y, orient = entry
        return f"{master} {status} at {x / base.scale:.3f} {y / base.scale:.3f} {orient}"
    faults = differences(found, expected, lambda name: f"macro {name}", describe)
    return not faults, f"{len(found)} macros, base {len(expected)}", faults


def pin_shapes(side):
    return {name: (pin["direction"], pin["use"], sorted(pin["shapes"])) for name, pin in side.design["pins"].items()}


def compare_pins(context):
    layout, base = compare_pair(context, "PINS")
    found, expected = pin_shapes(layout), pin_shapes(base)

    def describe(entry):
        direction, use, shapes = entry
        text = " ".join(f"{layer} ({' '.join(f'{v / base.scale:.3f}' for v in rect)})" for layer, rect in shapes)
        return f"{direction} {use} {text}"
    faults = differences(found, expected, lambda name: f"pin {name}", describe)
    return not faults, f"{len(found)} pins, base {len(expected)}", faults


def compare_grid(context):
    layout, base = compare_pair(context, "SPECIALNETS")
    faults = []
    segments = 0
    used = set()
    for name in sorted(set(layout.design["specialnets"]) | set(base.design["specialnets"])):
        found = layout.design["specialnets"].get(name)
        expected = base.design["specialnets"].get(name)
        if found is None or expected is None:
            faults.append(f"net {name} {'of the base is missing' if found is None else 'is not in the base'}")
            continue
        if found["use"] != expected["use"]:
            faults.append(f"net {name} is {found['use']}, base {expected['use']}")
        for segment in sorted((expected["segments"] - found["segments"]).elements()):
            faults.append(f"{name}: {segment} of the base is missing")
        for segment in sorted((found["segments"] - expected["segments"]).elements()):
            faults.append(f"{name}: {segment} is not in the base")
        segments += sum(found["segments"].values())
        vias = set(layout.design["vias"]) | set(base.design["vias"])
        used |= {word for segment in found["segments"] for word in segment.split() if word in vias}
    for via in sorted(used):
        if layout.design["vias"].get(via) != base.design["vias"].get(via):
            faults.append(f"via {via}: {layout.design['vias'].get(via, 'not defined')}, "
                          f"base {base.design['vias'].get(via, 'not defined')}")
    if not segments and not faults:
        faults.append("no special wiring")
    nets = " ".join(sorted(layout.design["specialnets"]))
    return not faults, f"nets {nets}, {segments} wire and via segments, {len(used)} generated vias", faults


COMPARE_ITEMS = {
    "compare-outline": compare_outline,
    "compare-macros": compare_macros,
    "compare-pins": compare_pins,
    "compare-grid": compare_grid,
}


LANE_ITEMS = {
    "lane-utilization": lane_utilization,
    "lane-pins": lane_pins,
    "lane-macros": lane_macros,
    "lane-keepouts": lane_keepouts,
    "lane-chains": lambda context: chain_report_item(context, "LANE_SCAN_CHAINS", "LANE_SCAN_MAX_LENGTH"),
    "lane-chain-trace": lambda context: chain_trace_item(context, "LANE_SCAN_CHAINS", True),
    "lane-layers": lambda context: layers_item(context, LANE_TOP_LAYER, "LANE_ROUTING_LAYERS"),
}
TOP_ITEMS = {
    "top-outline": top_outline,
    "top-lanes": top_lane_array,
    "top-channels": top_channels,
    "top-blockages": top_blockages,
    "top-strip": top_strip,
    "top-channel-rows": top_channel_rows,
    "top-pin-order": top_pin_order,
    "top-west-pins": top_west_pins,
    "top-pin-layers": top_pin_layers,
    "top-chains": lambda context: chain_report_item(context, "TOP_SCAN_CHAINS", "TOP_SCAN_MAX_LENGTH"),
    "top-chain-trace": lambda context: chain_trace_item(context, "TOP_SCAN_CHAINS", False),
    "top-layers": lambda context: layers_item(context, TOP_TOP_LAYER, None),
}


class Context:
    def __init__(self, args):
        self.args = args
        self.bar = args.utilization_bar
        self.cache = {}

    def load(self, key, loader):
        if key not in self.cache:
            try:
                self.cache[key] = loader()
            except Unreadable as error:
                self.cache[key] = error
        if isinstance(self.cache[key], Unreadable):
            raise self.cache[key]
        return self.cache[key]

    def given(self, option):
        value = getattr(self.args, option)
        if not value:
            raise Unreadable(f"no --{option.replace('_', '-')} given")
        return value

    def layout(self):
        masters, sites = self.load("lef", lambda: read_lef(self.args.lef))
        return self.load("def", lambda: Layout(read_def(self.given("def_file")), masters, sites))

    def base_layout(self):
        masters, sites = self.load("lef", lambda: read_lef(self.args.lef))
        return self.load("base_def", lambda: Layout(read_def(self.given("base_def")), masters, sites))

    def settings(self):
        return self.load("settings", lambda: read_settings(self.given("settings")))

    def scripts(self):
        return self.load("scripts", lambda: script_text(self.given("scripts")))

    def setting(self, name):
        values = self.settings()
        if name not in values:
            raise Unreadable(f"{name} is not set in {self.args.settings}")
        return values[name]

    def constant(self, name):
        text = self.load("package", lambda: read_text(self.given("package"), "package"))
        match = re.search(rf"\b{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise Unreadable(f"{name} is not in {self.args.package}")
        return int(match.group(1))

    def report(self):
        return self.load("chains", lambda: read_chain_report(self.given("chains")))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan and scan targets, or a revision's layout to the base revision's.")
    parser.add_argument("level", choices=["lane", "top", "compare"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--base-def", help="the base revision's DEF, for compare")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--chains")
    parser.add_argument("--settings")
    parser.add_argument("--scripts")
    parser.add_argument("--package")
    parser.add_argument("--utilization-bar", type=float, default=UTILIZATION_TARGET)
    parser.add_argument("--only", action="append", help="run the named item only (repeatable)")
    args = parser.parse_args()

    items = {"lane": LANE_ITEMS, "top": TOP_ITEMS, "compare": COMPARE_ITEMS}[args.level]
    names = args.only or list(items)
    unknown = [name for name in names if name not in items]
    if unknown:
        parser.error(f"unknown item {' '.join(unknown)}; items: {' '.join(items)}")

    context = Context(args)
    failures = 0
    for name in names:
        try:
            result = items[name](context)
        except Unreadable as error:
            result = (False, f"cannot read: {error}")
        except (OSError, TypeError, ValueError, KeyError) as error:
            result = (False, f"cannot run: {type(error).__name__} {error}")
        good, text = result[0], result[1]
        faults = result[2] if len(result) > 2 else []
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        for fault in faults[:10]:
            print(f"     {fault}")
        if len(faults) > 10:
            print(f"     and {len(faults) - 10} more")
        failures += not good
    print(f"{args.level}: {len(names) - failures} of {len(names)} items pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
