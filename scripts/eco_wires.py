#!/usr/bin/env python3
"""Routed wire of the nets that a metal-only change touched, before and after, by layer, from two DEFs."""
import re
import sys
from collections import defaultdict


def routes(path, names):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    found = {}
    for entry in body.split(";"):
        header = re.match(r"\s*-\s+(\S+)", entry)
        if not header or header.group(1) not in names:
            continue
        lengths = defaultdict(float)
        vias = defaultdict(int)
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)(\w*)",
                                   entry):
            layer = segment.group(1)
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(2))
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
            if segment.group(3) and segment.group(3) not in {"NEW", "RECT", "VIRTUAL", "MASK", "SHAPE"}:
                vias[segment.group(3)] += 1
        found[header.group(1)] = (dict(lengths), dict(vias))
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_wires.py RELEASED.def CHANGED.def NETS")
    released, changed, listing = sys.argv[1:]
    names = {line.strip() for line in open(listing) if line.strip()}
    if not names:
        sys.exit(f"{listing} names no net")
    before = routes(released, names)
    after = routes(changed, names)
    layers = set()
    total_before = total_after = 0.0
    print(f"{'net':<40} {'before um':>10} {'after um':>10}  layers after")
    for name in sorted(names):
        old = sum(before.get(name, ({}, {}))[0].values())
        new_lengths, new_vias = after.get(name, ({}, {}))
        new = sum(new_lengths.values())
        total_before += old
        total_after += new
        used = sorted(set(new_lengths) | {via for via in new_vias})
        layers.update(new_lengths)
        print(f"{name:<40} {old:>10.2f} {new:>10.2f}  {' '.join(used)}")
    print(f"nets {len(names)}, wire {total_before:.2f} um before and {total_after:.2f} um after, "
          f"{total_after - total_before:+.2f} um; routing layers of the changed nets {' '.join(sorted(layers))}")


if __name__ == "__main__":
    main()
