#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# metal, via, pin and label layers that a metal-only change may touch
ROUTING = re.compile(r"^(M|V)[1-9][0-9]*$", re.I)
SHOWN = 20
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
BLOCKAGE = re.compile(r"^-\s+PLACEMENT\b.*?\bRECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Unreadable(Exception):
    pass


# components and placement blockages
def read_def(path):
    units = None
    components = {}
    blockages = []
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"no DEF ({error})")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS ") or stripped.startswith("BLOCKAGES "):
                    section = stripped.split()[0]
                elif stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                    break
                continue
            if stripped == f"END {section}":
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement.split())
            statement = ""
            if section == "BLOCKAGES":
                blockage = BLOCKAGE.match(text)
                if blockage:
                    blockages.append(tuple(int(value) for value in blockage.groups()))
                continue
            words = text.split()
            if words[:1] != ["-"] or len(words) < 3:
                raise Unreadable(f"unparsed component in {path}: {text[:120]}")
            placement = PLACEMENT.search(text)
            status, x, y, orient = placement.groups() if placement else ("UNPLACED", "0", "0", "N")
            components[words[1]] = (words[2], status, int(x), int(y), orient)
    if units is None or not components:
        raise Unreadable(f"{path} has no units or no components")
    return units, components, blockages


# layer names of the kit by layer and datatype, from the layer properties and the technology's LEF/DEF map
def read_layer_names(paths):
    names = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"no layer file ({error})")
        for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
            source = re.search(r"<source>\s*(\d+)/(\d+)@\d+\s*</source>", block)
            name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.+?)\s*</name>", block)
            if source and name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
            names.setdefault((int(layer), int(datatype)), name.replace(".", " "))
    if not names:
        raise Unreadable(f"no layer names in {' '.join(paths)}")
    return names


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def text_strings(layout, index):
    strings = set()
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            strings.add(shape.text_string)
    return strings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from-def", required=True)
    parser.add_argument("--to-def", required=True)
    parser.add_argument("--from-gds")
    parser.add_argument("--to-gds")
    parser.add_argument("--layers", nargs="+", help="the kit's KLayout layer properties and technology")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if bool(args.from_gds) != bool(args.to_gds) or (args.from_gds and not args.layers):
        parser.error("give both GDS files and the layer files, or neither")
    results = []

    def judge(item, passed, message, details=()):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {item}: {message}")
        for detail in details:
            print(f"     {detail}")

    # components
    definitions = []
    try:
        definitions = [read_def(args.from_def), read_def(args.to_def)]
        if definitions[0][0] != definitions[1][0]:
            raise Unreadable(f"DEF units differ: {definitions[0][0]} and {definitions[1][0]}")
    except (Unreadable, ValueError) as error:
        judge("base-components", False, f"cannot compare the DEFs: {error}")
    else:
        units = definitions[0][0]
        released, changed = definitions[0][1], definitions[1][1]
        differences = [f"{name}: removed" for name in sorted(set(released) - set(changed))]
        differences += [f"{name}: added ({changed[name][0]})" for name in sorted(set(changed) - set(released))]
        for name in sorted(set(released) & set(changed)):
            before, after = released[name], changed[name]
            if before == after:
                continue
            if before[0] != after[0]:
                differences.append(f"{name}: {before[0]} is now {after[0]}")
            if before[1:] != after[1:]:
                differences.append(f"{name}: {before[1]} {before[2] / units:.3f} {before[3] / units:.3f} {before[4]} "
                                   f"is now {after[1]} {after[2] / units:.3f} {after[3] / units:.3f} {after[4]}")
        judge("base-components", not differences,
              f"differences among {len(released):,} and {len(changed):,} components: {len(differences)}" if differences
              else f"{len(released):,} components with the same names, masters, origins, orientations and status",
              differences[:SHOWN] + ([f"and {len(differences) - SHOWN} more"] if len(differences) > SHOWN else []))

    if not args.from_gds:
        print("eco-base: no GDS given, so the layers are not compared")
        print(f"eco-base: {sum(results)} of {len(results)} items pass")
        return 0 if all(results) else 1

    # layers below M1, flattened from the top cell
    start = time.time()
    try:
        names = read_layer_names(args.layers)
        files = [read_gds(args.from_gds), read_gds(args.to_gds)]
        if files[0][1].name != files[1][1].name or files[0][0].dbu != files[1][0].dbu:
            raise Unreadable(f"top cells {files[0][1].name} and {files[1][1].name}, database units "
                             f"{files[0][0].dbu} and {files[1][0].dbu}")
    except Unreadable as error:
        judge("base-layers", False, f"cannot compare the GDS files: {error}")
        judge("base-layer-map", False, "no layers read")
        print(f"eco-base: {sum(results)} of {len(results)} items pass")
        return 1
    dbu = files[0][0].dbu

    layers = {}
    for side, (layout, _) in enumerate(files):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[side] = index

    # The reader of the kit's technology writes the DEF's placement blockages on a layer of its own choosing,
    # which no layer file names. A layer that holds exactly the blockages of its DEF is taken for that layer.
    def holds_blockages(key):
        for side, index in layers[key].items():
            if not definitions or not definitions[side][2]:
                return False
            units = definitions[side][0]
            expected = db.Region([db.DBox(*[value / units for value in box]).to_itype(dbu)
                                  for box in definitions[side][2]])
            shapes = db.Region(files[side][1].begin_shapes_rec(index))
            if not (shapes ^ expected).is_empty():
                return False
        return True

    compared, routing, unknown = [], [], []
    for key in sorted(layers):
        name = names.get(key)
        if name is None and holds_blockages(key):
            names[key] = "DEF blockages"
            name = names[key]
        if name is None:
            unknown.append(f"{key[0]}/{key[1]}")
        elif ROUTING.match(name.split()[0]):
            routing.append(f"{key[0]}/{key[1]} {name}")
        else:
            compared.append(key)

    # Shapes are XORed hierarchically. Texts (the cells' supply labels) become small boxes, one region for
    # each string, so that both their positions and their strings are compared.
    store = db.DeepShapeStore()
    store.threads = args.threads
    lines = []
    changed_layers = []
    for key in compared:
        regions = []
        for side, (layout, top) in enumerate(files):
            index = layers[key].get(side)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * dbu * dbu

        strings = set()
        for side, index in layers[key].items():
            strings |= text_strings(files[side][0], index)
        texts = [0, 0]
        text_difference = 0
        for string in sorted(strings):
            marks = []
            for side, (layout, top) in enumerate(files):
                index = layers[key].get(side)
                found = db.Texts(top.begin_shapes_rec(index), store).with_text(string, False) if index is not None \
                    else db.Texts()
                texts[side] += found.count()
                marks.append(found.polygons(1))
            text_difference += (marks[0] ^ marks[1]).count()

        if not difference.is_empty() or text_difference:
            changed_layers.append(f"{key[0]}/{key[1]}")
        lines.append(f"{key[0]:>3}/{key[1]:<3} {names[key]:<16} {regions[0].count():>9} {regions[1].count():>9} "
                     f"{texts[0]:>7} {texts[1]:>7} {area:>12.6f} {text_difference:>6}")
    judge("base-layers", bool(compared) and not changed_layers,
          (f"XOR not empty on {' '.join(changed_layers)}" if changed_layers
           else f"{len(compared)} layers below M1 equal")
          + f", flat from {files[0][1].name} in {time.time() - start:.0f} s",
          [f"{'layer':<24} {'shapes':>9} {'shapes':>9} {'texts':>7} {'texts':>7} {'XOR':>12} {'texts':>6}",
           f"{'':<24} {'released':>9} {'changed':>9} {'rel.':>7} {'chg.':>7} {'um^2':>12} {'differ':>6}"] + lines)
    judge("base-layer-map", not unknown,
          f"layers {' '.join(unknown)} are not in the kit's layer files, so neither compared nor known as routing"
          if unknown else "every layer of both files is compared or is a routing layer of M1 and up",
          [f"not compared: {', '.join(routing)}"])

    print(f"eco-base: {sum(results)} of {len(results)} items pass")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
