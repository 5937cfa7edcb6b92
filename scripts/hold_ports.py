#!/usr/bin/env python3
"""Hold delay cells on a lane's input ports, by port group, from the tables of flow/hold_classes.tcl.

usage: hold_ports.py NAME=TABLE...   (one column a table, e.g. base_1000=build/own/hold/lane.tsv)

A cell counts for the input port that starts the path it pads; a table without its header or with a short line
fails the run.
"""
import re
import sys


def count(path):
    groups = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["cell", "master", "class", "start"]:
            sys.exit(f"hold_ports: {path} has no table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"hold_ports: {path}:{number}: {len(fields)} fields")
            start = fields[3]
            if "/" in start:
                continue
            group = re.sub(r"\[\d+\]$", "", start)
            groups[group] = groups.get(group, 0) + 1
    return groups


def main():
    if len(sys.argv) < 2 or any("=" not in arg for arg in sys.argv[1:]):
        sys.exit(__doc__)
    columns = [arg.split("=", 1) for arg in sys.argv[1:]]
    counts = {name: count(path) for name, path in columns}
    ports = sorted({port for found in counts.values() for port in found})
    print(f"{'input':16}" + "".join(f"{name:>16}" for name, _ in columns))
    for port in ports:
        print(f"{port:16}" + "".join(f"{counts[name].get(port, 0):>16}" for name, _ in columns))
    print(f"{'all inputs':16}" + "".join(f"{sum(counts[name].values()):>16}" for name, _ in columns))


if __name__ == "__main__":
    main()
