#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy

# master of each kind of spare
KINDS = {
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "inv": "INVx1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "ao32": "AO32x1_ASAP7_75t_L",
    "buf2": "BUFx2_ASAP7_75t_L",
    "buf4": "BUFx4_ASAP7_75t_L",
    "hold": "HB1xp67_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
}
TIE_KINDS = {"tielo", "tiehi"}
NOT_LOGIC_CLASSES = {"CORE SPACER", "CORE WELLTAP", "BLOCK", "PAD", "COVER", "RING"}
ROTATED = {"E", "W", "FE", "FW"}
SHOWN = 10

SYNTH_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
SYNTH_INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class Unreadable(Exception):
    pass


def open_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"no {what} ({error})")


# class, size and pin directions of each master
def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open_text(path, "LEF").splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                master = masters.setdefault(words[1], {"class": "", "size": None, "inputs": set(), "outputs": set()})
                pin = None
            elif master is None or not words:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                if words[1] == "INPUT":
                    master["inputs"].add(pin)
                elif words[1] == "OUTPUT":
                    master["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        raise Unreadable(f"no MACRO in {' '.join(paths)}")
    return masters


# components, and the connections of every net
def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    net = None
    in_connections = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped == f"END {section}":
                section = None
                continue

            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if words[:1] != ["-"] or len(words) < 3:
                    raise Unreadable(f"unparsed component in {path}: {' '.join(words)[:120]}")
                placement = PLACEMENT.search(" ".join(words))
                if placement:
                    status, x, y, orient = placement.groups()
                    components[words[1]] = (words[2], status, int(x), int(y), orient)
                else:
                    components[words[1]] = (words[2], "UNPLACED", 0, 0, "N")
                continue

            # connections come before the first '+' of a net
            if stripped.startswith("- "):
                words = stripped.split(None, 2)
                net = nets.setdefault(words[1], [])
                in_connections = True
                stripped = words[2] if len(words) > 2 else ""
            if not in_connections:
                continue
            cut = len(stripped)
            for mark in ("+", ";"):
                index = stripped.find(mark)
                if index >= 0:
                    cut = min(cut, index)
                    in_connections = False
            net.extend(CONNECTION.findall(stripped[:cut]))
    if units is None or not components:
        raise Unreadable(f"{path} has no units or no components")
    if not nets:
        raise Unreadable(f"{path} has no nets")
    return units, components, nets


def read_spares(path):
    groups = {}
    cells = {}
    for number, line in enumerate(open_text(path, "spare list").splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if words[0] == "group" and len(words) == 5:
                groups[words[1]] = {"region": words[2], "point": (float(words[3]), float(words[4]))}
                continue
            if words[0] == "cell" and len(words) == 8 and words[3] in KINDS and words[7] in ("free", "used"):
                cells[words[1]] = {"group": words[2], "kind": words[3], "master": words[4],
                                   "origin": (float(words[5]), float(words[6])), "used": words[7] == "used"}
                continue
        except ValueError:
            pass
        raise Unreadable(f"unparsed line {number} of {path}: {line.strip()!r}")
    if not cells:
        raise Unreadable(f"no spare cell in {path}")
    return groups, cells


def count_synthesized(path, masters):
    cells = blocks = 0
    for line in open_text(path, "synthesized netlist").splitlines():
        match = SYNTH_INSTANCE.match(line)
        if not match or match.group(1) in SYNTH_KEYWORDS:
            continue
        if masters.get(match.group(1), {}).get("class") == "BLOCK":
            blocks += 1
        else:
            cells += 1
    if not cells:
        raise Unreadable(f"no cell instance in {path}")
    return cells, blocks


def read_chains(path):
    text = open_text(path, "chain report")
    match = re.search(r"^flops (\d+)$", text, re.M)
    if not match:
        raise Unreadable(f"no flop count in {path}")
    return int(match.group(1)), set(text.split())


def centre(component, masters, units):
    master, _, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def listing(items):
    shown = ", ".join(items[:SHOWN])
    return shown + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", help="the spare list, by default spares.txt beside the DEF")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True,
                        help="largest distance in um from a logic cell to a group")
    args = parser.parse_args()
    level = args.level
    spares_path = args.spares or str(Path(args.def_path).parent / "spares.txt")

    try:
        masters = read_lef(args.lef)
        groups, cells = read_spares(spares_path)
        synthesized, synthesized_blocks = count_synthesized(args.synth, masters)
        chains = read_chains(args.chains) if args.chains else None
        units, components, nets = read_def(args.def_path)
        unknown = sorted({component[0] for component in components.values()} - set(masters))
        if unknown:
            raise Unreadable(f"masters not in the LEFs: {listing(unknown)}")
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL {level}-spare-files: cannot read the inputs: {error}")
        return 1

    results = []

    def judge(item, passed, message, details=()):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {level}-{item}: {message}")
        for detail in details:
            print(f"     {detail}")

    # cells of the list found in the layout
    placed = {name: cell for name, cell in cells.items() if name in components}
    spares = {name: cell for name, cell in placed.items() if cell["kind"] not in TIE_KINDS}
    free = {name: cell for name, cell in spares.items() if not cell["used"]}
    print(f"spares: {level} from {args.def_path} and {spares_path}: {len(groups)} groups, {len(cells)} listed cells, "
          f"{len(placed)} of them in the layout")

    # table by kind and region
    regions = sorted({group["region"] for group in groups.values()}, key=lambda name: (name != "logic", name))
    table = {kind: {region: 0 for region in regions + ["?"]} for kind in KINDS}
    used = {kind: 0 for kind in KINDS}
    for cell in placed.values():
        region = groups.get(cell["group"], {}).get("region", "?")
        table[cell["kind"]][region] += 1
        used[cell["kind"]] += cell["used"]
    if any(row["?"] for row in table.values()):
        regions.append("?")
    widths = [max(len(region), 5) for region in regions]
    print("     " + f"{'kind':<6}" + "".join(f" {region:>{width}}" for region, width in zip(regions, widths))
          + f" {'total':>6} {'used':>5}")
    for kind, row in table.items():
        print("     " + f"{kind:<6}" + "".join(f" {row[region]:>{width}}" for region, width in zip(regions, widths))
              + f" {sum(row.values()):>6} {used[kind]:>5}")
    taken = sorted(name for name, cell in placed.items() if cell["used"])
    if taken:
        print(f"     used: {listing(taken)}")

    # count against the synthesized netlist
    needed = synthesized / 100
    judge("spare-count", len(spares) >= needed,
          f"{len(spares)} spare cells without the tie cells ({len(spares) - len(free)} used) against {needed:.1f}, "
          f"1% of the {synthesized:,} cells of {args.synth} with its {synthesized_blocks} blocks left out")

    # reach: the nearest group's centre from every logic cell
    members = {}
    for name, cell in placed.items():
        members.setdefault(cell["group"], []).append(centre(components[name], masters, units))
    group_names = sorted(members)
    if group_names:
        points = numpy.array([numpy.mean(members[name], axis=0) for name in group_names])
    logic_names = [name for name, component in components.items()
                   if name not in cells and not name.startswith("spare_")
                   and masters[component[0]]["class"] not in NOT_LOGIC_CLASSES
                   and not masters[component[0]]["class"].startswith("ENDCAP")]
    if not group_names or not logic_names:
        judge("spare-reach", False, f"{len(group_names)} groups and {len(logic_names)} logic cells in the layout")
    else:
        logic = numpy.array([centre(components[name], masters, units) for name in logic_names])
        nearest = numpy.full(len(logic), numpy.inf)
        which = numpy.zeros(len(logic), dtype=int)
        for index, point in enumerate(points):
            distance = numpy.hypot(logic[:, 0] - point[0], logic[:, 1] - point[1])
            closer = distance < nearest
            nearest[closer] = distance[closer]
            which[closer] = index
        worst = int(numpy.argmax(nearest))
        judge("spare-reach", nearest[worst] <= args.reach,
              f"of {len(logic_names):,} logic cells, {logic_names[worst]} at {logic[worst][0]:.1f} "
              f"{logic[worst][1]:.1f} lies farthest from its nearest group, {nearest[worst]:.1f} um from the centre "
              f"of {group_names[which[worst]]} (bound {args.reach:g} um)",
              [f"{(nearest > args.reach).sum()} logic cells lie farther than {args.reach:g} um"]
              if nearest[worst] > args.reach else [])

    # pins of every instance on a net
    net_of = {}
    wanted = set(placed)
    for net_name, connections in nets.items():
        for instance, pin in connections:
            if instance in wanted:
                net_of[(instance, pin)] = net_name

    def others(instance, pin):
        net_name = net_of.get((instance, pin))
        if net_name is None:
            return []
        return [connection for connection in nets[net_name] if connection != (instance, pin)]

    def tied(instance, pin):
        net_name = net_of.get((instance, pin))
        if net_name is None:
            return False
        for other, other_pin in nets[net_name]:
            master = masters.get(components.get(other, ("",))[0], {})
            if master.get("class") in ("CORE TIELOW", "CORE TIEHIGH") and other_pin in master["outputs"]:
                return True
        return False

    # loaded outputs
    loaded = []
    for name in sorted(free):
        for pin in sorted(masters[components[name][0]]["outputs"]):
            load = others(name, pin)
            if load:
                loaded.append(f"{name}/{pin} on {net_of[(name, pin)]} with "
                              + " ".join("port " + other_pin if other == "PIN" else f"{other}/{other_pin}"
                                         for other, other_pin in load[:3]) + (" ..." if len(load) > 3 else ""))
    judge("spare-outputs", not loaded,
          f"outputs of free spares that drive a pin or port: {len(loaded)}" if loaded
          else f"the outputs of {len(free)} free spares drive nothing", loaded[:SHOWN])

    # untied inputs, the flop's clock excepted
    untied = []
    for name in sorted(free):
        for pin in sorted(masters[components[name][0]]["inputs"]):
            if free[name]["kind"] == "flop" and pin == "CLK":
                continue
            if not tied(name, pin):
                untied.append(f"{name}/{pin} on {net_of.get((name, pin), 'no net')}")
    judge("spare-inputs", not untied,
          f"inputs of free spares off a tie cell's net: {len(untied)}" if untied
          else f"every input of {len(free)} free spares is on a tie cell's net", untied[:SHOWN])

    # spare flops out of the scan chains
    flops = sorted(name for name, cell in free.items() if cell["kind"] == "flop")
    stitched = []
    for name in flops:
        if chains and name in chains[1]:
            stitched.append(f"{name} is named in {args.chains}")
        for pin in sorted(masters[components[name][0]]["inputs"] | masters[components[name][0]]["outputs"]):
            if pin == "CLK" or (pin in masters[components[name][0]]["inputs"] and tied(name, pin)):
                continue
            if others(name, pin):
                stitched.append(f"{name}/{pin} on {net_of[(name, pin)]}")
    chain_note = "no chain report"
    if chains:
        registers = sum(1 for name, component in components.items()
                        if "SI" in masters[component[0]]["inputs"] and name not in cells)
        chain_note = f"{args.chains} counts {chains[0]} flops and the layout holds {registers} outside the spares"
        if chains[0] != registers:
            stitched.append(chain_note)
    judge("spare-scan", not stitched,
          f"findings on {len(flops)} free spare flops: {len(stitched)}" if stitched
          else f"{len(flops)} free spare flops off the chains, {chain_note}", stitched[:SHOWN])

    # complete groups: every listed cell in the layout, and as many cells as the fullest group of the region
    present = {name: 0 for name in groups}
    for name in components:
        if name.startswith("spare_"):
            group = cells[name]["group"] if name in cells else name.split("_")[1]
            present[group] = present.get(group, 0) + 1
    listed = {name: 0 for name in groups}
    for cell in cells.values():
        listed[cell["group"]] = listed.get(cell["group"], 0) + 1
    fullest = {}
    for group, count in present.items():
        region = groups.get(group, {}).get("region", "?")
        fullest[region] = max(fullest.get(region, 0), count)
    short = []
    for group, count in sorted(present.items()):
        region = groups.get(group, {}).get("region", "?")
        if count < listed.get(group, 0) or count == 0:
            short.append(f"{group}: {count} of its {listed.get(group, 0)} listed cells in the layout")
        elif count < fullest[region]:
            short.append(f"{group}: {count} cells, where a group of {region} holds {fullest[region]}")
    unlisted = sorted((set(present) | {cell["group"] for cell in cells.values()}) - set(groups))
    short += [f"{group}: no group line" for group in unlisted]
    sizes = ", ".join(f"{region} {count}" for region, count in sorted(fullest.items()))
    judge("spare-groups", bool(groups) and not short,
          f"groups incomplete or unlisted: {len(short)}" if short
          else f"{len(groups)} groups, complete as listed (cells a group: {sizes})", short[:SHOWN])

    # placement as listed
    misplaced = []
    for name, cell in sorted(cells.items()):
        if name not in components:
            misplaced.append(f"{name}: not in the layout")
            continue
        master, status, x, y, orient = components[name]
        origin = (round(cell["origin"][0] * units), round(cell["origin"][1] * units))
        if master != cell["master"] or master != KINDS[cell["kind"]]:
            misplaced.append(f"{name}: {master}, listed as {cell['master']} ({cell['kind']})")
        if (x, y) != origin:
            misplaced.append(f"{name}: at {x / units:.3f} {y / units:.3f}, listed at "
                             f"{cell['origin'][0]:.3f} {cell['origin'][1]:.3f}")
        if status != "FIXED":
            misplaced.append(f"{name}: {status}")
    misplaced += [f"{name}: not in the list" for name in sorted(components)
                  if name.startswith("spare_") and name not in cells]
    judge("spare-placement", not misplaced,
          f"differences from the spare list: {len(misplaced)}" if misplaced
          else f"{len(cells)} spare cells FIXED at their listed origins with their listed masters", misplaced[:SHOWN])

    print(f"spares: {sum(results)} of {len(results)} items pass")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
