#!/usr/bin/env python3
"""Record of the second draws of sign-off's sampled checks (scripts/draws.mk).

  draws.py windows RUN
      prints the windows (column, row) of the die on which the check of the drawing in the sign-off run folder RUN
      ran, one a line. Sign-off cuts each window it checks into drc/windowN.gds: the shapes that it clipped lie in
      one window of the die's grid (windows of at most 10 um, the die's width and height split evenly, as many
      as the run's note counts), and their centre places it.
  draws.py summary DRAWS --default SIGNOFF --seeds A B --mutant-seed S --drc CONFIG=RUN ... --mutants CONFIG ...
      writes the record of every draw under DRAWS (drc/CONFIG-seedN and mutants/CONFIG-seedS, each with its
      report.json, log and .mem peak) beside the default draw of the whole sign-off (SIGNOFF/RUN): per run the
      verdict, windows, markers, mutants caught and survivors, run time and peak memory, and for each die the
      windows that the default draw and the new ones checked together. It fails on any run that is missing, did
      not pass its check, or whose windows or figures can't be read, and on a new draw whose windows equal the
      default draw's.
"""
import argparse
import glob
import json
import math
import os
import re
import sys

# the kit's via layers in the GDS, V1 to V9 (the deck's inputs)
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}


def fail(message):
    sys.exit(f"draws: {message}")


def window_count(report):
    for note in report["checks"]["drc"].get("notes", []):
        found = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), int(found.group(2))
    fail("no note on the windows in the check of the drawing")


def windows(run):
    import klayout.db as db

    report = json.load(open(os.path.join(run, "report.json")))
    checked, total = window_count(report)
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1)))
    if len(files) != checked:
        fail(f"{run}: {len(files)} window files for {checked} windows checked")
    found = []
    grid = None
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        boxes = []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                boxes.append(region.bbox().to_dtype(layout.dbu))
        if grid is None:
            die = max(boxes, key=lambda box: box.area())
            columns, rows = math.ceil(die.width() / 10 - 1e-9), math.ceil(die.height() / 10 - 1e-9)
            if columns * rows != total:
                fail(f"{run}: a die of {die.width():.3f} x {die.height():.3f} um gives {columns} x {rows} windows, "
                     f"the run counts {total}")
            grid = (die.left, die.bottom, die.width() / columns, die.height() / rows, columns, rows)
        x0, y0, width, height, columns, rows = grid
        # The deck's cut keeps every shape that touches the window and its halo whole, so long wires and the cells
        # across its edge reach out of it. Vias are short: the window is the one that holds most of their centres.
        votes = {}
        for index in layout.layer_indexes():
            if layout.get_info(index).layer not in VIA_LAYERS:
                continue
            for polygon in db.Region(top.begin_shapes_rec(index)).each():
                centre = polygon.bbox().to_dtype(layout.dbu).center()
                place = (int((centre.x - x0) // width), int((centre.y - y0) // height))
                votes[place] = votes.get(place, 0) + 1
        ranked = sorted(votes.items(), key=lambda item: -item[1])
        held = sum(votes.values())
        if not ranked or 2 * ranked[0][1] <= held:
            fail(f"{name}: no window holds most of the {held} vias, so the window can't be placed")
        place = ranked[0][0]
        if not (0 <= place[0] < columns and 0 <= place[1] < rows):
            fail(f"{name}: window {place} lies outside the die's {columns} x {rows}")
        found.append(place)
    if len(set(found)) != len(found):
        fail(f"{run}: a window was cut twice")
    return sorted(found), total


def peak(run):
    name = run + ".mem"
    if not os.path.exists(name):
        fail(f"{name} is missing")
    values = dict(line.split()[:2] for line in open(name) if line.split()[0] in ("peak_gb", "seconds"))
    return float(values["peak_gb"]), int(values["seconds"])


def verdict(run):
    log = run + ".log"
    if not os.path.exists(log):
        fail(f"{log} is missing (the run did not pass, or did not run)")
    lines = [line.strip() for line in open(log) if line.startswith("SIGNOFF ")]
    if not lines or not lines[-1].startswith("SIGNOFF PARTIAL"):
        fail(f"{log}: no SIGNOFF PARTIAL verdict")
    return lines[-1].split(" (")[0]


def check_of(run, name):
    report = json.load(open(os.path.join(run, "report.json")))
    check = report["checks"].get(name)
    if not check or check.get("status") != "pass":
        fail(f"{run}: the check {name} did not pass ({check.get('status') if check else 'missing'})")
    return check


def survivors(check):
    return [note for note in check.get("notes", []) if note.startswith("survivor")]


def summary(args):
    lines = []
    say = lines.append
    say(f"Second draws of the sampled checks, from {args.draws} (generated by scripts/draws.py summary)")
    say("")
    say("check of the drawing, seeds " + " ".join(args.seeds) + " beside the default draw")
    say(f"{'configuration':24} {'draw':8} {'windows':>8} {'markers':>8} {'stock':>8} {'check s':>8} "
        f"{'run s':>7} {'peak GB':>8}")
    coverage = []
    for entry in args.drc:
        config, default_run = entry.split("=")
        default = os.path.join(args.default, default_run)
        default_windows, total = windows(default)
        default_check = check_of(default, "drc")
        union = set(default_windows)
        say(f"{config:24} {'default':8} {len(default_windows):>8} "
            f"{default_check['figures']['drc_violations']['value']:>8} "
            f"{default_check['figures']['drc_stock_markers']['value']:>8} {default_check['seconds']:>8.0f} "
            f"{'-':>7} {'-':>8}")
        for seed in args.seeds:
            run = os.path.join(args.draws, "drc", f"{config}-seed{seed}")
            verdict(run)
            check = check_of(run, "drc")
            found, count = windows(run)
            if count != total:
                fail(f"{run}: {count} windows in the die, the default draw counts {total}")
            if set(found) == set(default_windows):
                fail(f"{run}: seed {seed} checked the default draw's windows")
            gb, seconds = peak(run)
            union |= set(found)
            with open(run + ".windows", "w") as out:
                out.write("".join(f"{column} {row}\n" for column, row in found))
            say(f"{config:24} {'seed ' + seed:8} {len(found):>8} {check['figures']['drc_violations']['value']:>8} "
                f"{check['figures']['drc_stock_markers']['value']:>8} {check['seconds']:>8.0f} {seconds:>7} {gb:>8.2f}")
        coverage.append(f"{config:24} {len(union):>5} of {total:>5} windows ({100 * len(union) / total:.1f}%)")
    say("")
    say("windows of each die checked by the default draw and the new ones together")
    lines.extend(coverage)
    say("")
    say(f"mutant check, seed {args.mutant_seed} beside the default draw")
    say(f"{'configuration':24} {'draw':8} {'all':>18} {'control':>18} {'check s':>8} {'run s':>7} {'peak GB':>8}")
    notes = []
    for config in args.mutants:
        default_run = [entry.split("=")[1] for entry in args.drc if entry.split("=")[0] == config][0]
        for label, run in (("default", os.path.join(args.default, default_run)),
                           (f"seed {args.mutant_seed}", os.path.join(args.draws, "mutants",
                                                                     f"{config}-seed{args.mutant_seed}"))):
            if label != "default":
                verdict(run)
            check = check_of(run, "mutants")
            items = {item["name"]: item["text"] for item in check["items"]}
            counts = {}
            for name in ("all", "control"):
                found = re.search(r"(\d+) of (\d+) caught(?: \((\d+) others proved equivalent\))?", items.get(name, ""))
                if not found:
                    fail(f"{run}: no count of caught mutants in item {name}")
                counts[name] = f"{found.group(1)}/{found.group(2)} eq {found.group(3) or 0}"
            gb, seconds = peak(run) if label != "default" else (None, None)
            say(f"{config:24} {label:8} {counts['all']:>18} {counts['control']:>18} {check['seconds']:>8.0f} "
                f"{seconds if seconds is not None else '-':>7} {f'{gb:.2f}' if gb is not None else '-':>8}")
            for note in survivors(check):
                notes.append(f"{config} {label}: {note}")
    say("")
    say("survivors")
    lines.extend(notes or ["none"])
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("windows")
    one.add_argument("run")
    every = commands.add_parser("summary")
    every.add_argument("draws")
    every.add_argument("--default", required=True)
    every.add_argument("--seeds", nargs="+", required=True)
    every.add_argument("--mutant-seed", required=True)
    every.add_argument("--drc", nargs="+", required=True)
    every.add_argument("--mutants", nargs="+", required=True)
    args = parser.parse_args()
    if args.command == "windows":
        found, total = windows(args.run)
        print(f"# {len(found)} of {total} windows")
        for column, row in found:
            print(column, row)
    else:
        summary(args)


if __name__ == "__main__":
    main()
