#!/usr/bin/env python3
"""Judges a level's count of hold delay cells against its goal, from the summary of flow/hold_classes.tcl."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--goal", type=int, required=True)
    args = parser.parse_args()

    total = None
    classes = {}
    try:
        lines = open(args.summary).read().splitlines()
    except OSError as error:
        print(f"FAIL {args.level}-hold-cells: no summary ({error})")
        return 1
    for line in lines:
        match = re.fullmatch(r"hold_cells (\d+)", line)
        if match:
            total = int(match.group(1))
            continue
        match = re.fullmatch(r"class (.+): (\d+)", line)
        if match:
            classes[match.group(1)] = int(match.group(2))
            continue
        if line.startswith("master "):
            continue
        print(f"FAIL {args.level}-hold-cells: unparsed line in {args.summary}: {line!r}")
        return 1
    if total is None or sum(classes.values()) != total:
        print(f"FAIL {args.level}-hold-cells: the summary's classes do not add up to its total")
        return 1

    verdict = "PASS" if total <= args.goal else "FAIL"
    print(f"{verdict} {args.level}-hold-cells: {total} delay cells from hold repair, goal at most {args.goal}")
    for name, count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"     {name}: {count}")
    if "unconstrained" in classes:
        print(f"FAIL {args.level}-hold-paths: {classes['unconstrained']} hold cells lie on no timed path")
        return 1
    print(f"hold-cells: {1 if verdict == 'PASS' else 0} of 1 items pass")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
