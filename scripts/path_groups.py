#!/usr/bin/env python3
"""Groups a level's worst setup paths by cause, from the list that scripts/path_list.tcl writes.

usage: path_groups.py lane|top LIST [--title TEXT]

Each endpoint's worst path falls in the first group whose rule matches it. The groups are the causes that the
specification's section 1.1 GHz grade names: in the lane the frame-boundary loop, the cross-beat scan carry, the
frame-buffer read (its address and its data), the deque and the lane's ports, and beside them the lane's other
units; in the top the broadcast into the lanes, the result spine, the ports and the top's own logic. A line that
cannot be read, or a list with no path, fails the run.
"""
import re
import sys

LANE_GROUPS = [
    # the lane's ports: paths from an input or to an output, which the port budgets set
    ("ports", lambda s, e, p: p),
    ("frame-boundary loop", lambda s, e, p: s.startswith("u_frame.") or e.startswith("u_frame.")),
    ("frame-buffer read", lambda s, e, p: s.startswith("u_buffer.") or e.startswith("u_buffer.")),
    ("cross-beat scan carry", lambda s, e, p: e.startswith("u_scan.")),
    ("deque", lambda s, e, p: s.startswith("u_deque.") or e.startswith("u_deque.")),
    ("moving window", lambda s, e, p: e.startswith("u_moving.")),
    ("result", lambda s, e, p: s.startswith("u_result") or e.startswith("u_result")),
    ("other", lambda s, e, p: True),
]

TOP_GROUPS = [
    ("ports", lambda s, e, p: p),
    ("broadcast into the lanes", lambda s, e, p: re.match(r"u_lane[0-7]/[^/]+$", e) is not None),
    ("result spine", lambda s, e, p: re.match(r"u_lane[0-7]/[^/]+$", s) is not None),
    ("other", lambda s, e, p: True),
]


def main():
    args = sys.argv[1:]
    if len(args) < 2 or args[0] not in ("lane", "top"):
        sys.exit(__doc__)
    level, path = args[0], args[1]
    title = args[args.index("--title") + 1] if "--title" in args else path
    groups = LANE_GROUPS if level == "lane" else TOP_GROUPS
    found = {name: [] for name, _ in groups}
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"path_groups: {path}:{number}: {len(fields)} fields, not 5")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"path_groups: {path}:{number}: slack '{fields[0]}' is no number")
            # a port has no pin part after a slash; a cell pin does
            port = "/" not in fields[1] or "/" not in fields[2]
            start, end = fields[1], fields[2]
            for name, rule in groups:
                if rule(start, end, port):
                    found[name].append((slack, fields[1], fields[2]))
                    break
            count += 1
    if not count:
        sys.exit(f"path_groups: {path} holds no path")
    print(f"{title}: {count} endpoints")
    print(f"{'group':26} {'endpoints':>9} {'worst ps':>9}  worst path")
    for name, _ in groups:
        paths = sorted(found[name])
        if not paths:
            print(f"{name:26} {0:9d} {'-':>9}  (none among these endpoints)")
            continue
        slack, start, end = paths[0]
        print(f"{name:26} {len(paths):9d} {slack:9.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
