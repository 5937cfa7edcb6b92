#!/usr/bin/env python3
"""Record of the second draws of sign-off's sampled checks (scripts/draws.mk).

  draws.py windows RUN
      prints the windows (column, row) of the die on which the check of the drawing in the sign-off run folder RUN
      ran, one a line; make draws keeps them as RUN.windows and then removes the window files (2.5 GB a top),
      and RUN.windows, where it exists, is read in their place. Sign-off cuts each window it checks into drc/windowN.gds: the shapes that it clipped lie in
      one window of the die's grid (windows of at most 10 um, the die's width and height split evenly, as many
      as the run's note counts), and their centre places it.
  draws.py summary DRAWS --default SIGNOFF --seeds A B --mutant-seed S --drc CONFIG=RUN ... --mutants CONFIG ...
      writes the record of every draw under DRAWS (drc/CONFIG-seedN and mutants/CONFIG-seedS, each with its
      report.json, log and .mem peak) beside the default draw of the whole sign-off (SIGNOFF/RUN): per run the
      verdict, windows, markers, mutants caught and survivors, run time and peak memory, and for each die the
      windows that the default draw and the new ones checked together. It fails on any run that is missing, did
      not pass its check, or whose windows or figures can't be read, and on a new draw whose windows equal the
      default draw's.
  draws.py faults DIR
      builds small run folders under DIR and shows that windows places their windows, and that it and summary
      fail on a window whose vias two windows share evenly, on a new draw equal to the default and on a run
      without its verdict.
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


def windows(run, from_list=True):
    report = json.load(open(os.path.join(run, "report.json")))
    checked, total = window_count(report)
    listed = run + ".windows"
    if from_list and os.path.exists(listed):
        # written by this script when the run ended, before its window files were removed
        lines = open(listed).read().split("\n")
        if not lines[0].startswith(f"# {checked} of {total} windows"):
            fail(f"{listed}: its first line does not say {checked} of {total} windows")
        found = [tuple(int(value) for value in line.split()) for line in lines[1:] if line.strip()]
        if len(found) != checked or len(set(found)) != checked:
            fail(f"{listed}: {len(found)} windows listed for {checked} checked")
        return sorted(found), total
    return windows_of_files(run, checked, total)


def windows_of_files(run, checked, total):
    import klayout.db as db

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


def fake_run(folder, die, windows_vias, verdict_line="SIGNOFF PARTIAL x (not signed off)", mutants=False):
    """A run folder as sign-off writes it, with one window GDS for each list of via centres."""
    import klayout.db as db

    import shutil

    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "drc"))
    columns, rows = math.ceil(die[0] / 10), math.ceil(die[1] / 10)
    for number, vias in enumerate(windows_vias):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("fake")
        top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, die[0], die[1]))
        for x, y in vias:
            top.shapes(layout.layer(21, 0)).insert(db.DBox(x - 0.02, y - 0.02, x + 0.02, y + 0.02))
        layout.write(os.path.join(folder, "drc", f"window{number}.gds"))
    check = {"status": "pass", "seconds": 1.0, "items": [],
             "figures": {"drc_violations": {"value": 0}, "drc_stock_markers": {"value": 0}},
             "notes": [f"the deck ran on {len(windows_vias)} of the die's {columns * rows} windows; --seed draws others"]}
    checks = {"drc": check}
    if mutants:
        checks["mutants"] = {"status": "pass", "seconds": 1.0, "notes": [],
                             "items": [{"name": "all", "text": "90 % (at least 85), 27 of 30 caught"},
                                       {"name": "control", "text": "95 % (at least 70), 19 of 20 caught"}]}
    json.dump({"checks": checks}, open(os.path.join(folder, "report.json"), "w"))
    with open(folder + ".log", "w") as log:
        log.write(verdict_line + "\n")
    with open(folder + ".mem", "w") as mem:
        mem.write("peak_gb 1.00\nseconds 10\n")


def faults(folder):
    import subprocess

    def run(*arguments):
        return subprocess.run([sys.executable, __file__, *arguments], capture_output=True, text=True)

    def expect_failure(name, arguments, says):
        result = run(*arguments)
        if result.returncode == 0 or says not in result.stderr:
            sys.exit(f"draws faults: {name}: expected a failure that says '{says}', got exit {result.returncode}: "
                     f"{result.stdout}{result.stderr}")
        print(f"draws faults: {name}: fails with '{says}'")

    die = (30.0, 20.0)  # 3 x 2 windows of 10 um
    good = [[(5, 5), (6, 4), (4, 6), (9.9, 10.3)], [(25, 15), (24, 14), (26, 16)]]
    fake_run(os.path.join(folder, "signoff", "one"), die, good, mutants=True)
    result = run("windows", os.path.join(folder, "signoff", "one"))
    if result.returncode != 0 or result.stdout.split("\n")[1:3] != ["0 0", "2 1"]:
        sys.exit(f"draws faults: the good run was placed as {result.stdout!r} {result.stderr!r}")
    print("draws faults: good run: windows (0, 0) and (2, 1) of 6")
    fake_run(os.path.join(folder, "shared"), die, [[(9, 5), (9.5, 5), (11, 5), (11.5, 5)]])
    expect_failure("vias shared evenly", ["windows", os.path.join(folder, "shared")], "no window holds most")
    draws = os.path.join(folder, "draws")
    fake_run(os.path.join(draws, "drc", "one-seed1"), die, good)
    fake_run(os.path.join(draws, "drc", "one-seed2"), die, [[(15, 5), (16, 5), (14, 6)]])
    fake_run(os.path.join(draws, "mutants", "one-seed7"), die, good, mutants=True)
    summary_arguments = ["summary", draws, "--default", os.path.join(folder, "signoff"), "--seeds", "1", "2",
                         "--mutant-seed", "7", "--drc", "one=one", "--mutants", "one"]
    expect_failure("new draw equal to the default", summary_arguments, "checked the default draw's windows")
    fake_run(os.path.join(draws, "drc", "one-seed1"), die, [[(25, 5), (26, 5), (24, 6)]],
             verdict_line="SIGNOFF FAIL x")
    expect_failure("run without its verdict", summary_arguments, "no SIGNOFF PARTIAL verdict")
    fake_run(os.path.join(draws, "drc", "one-seed1"), die, [[(25, 5), (26, 5), (24, 6)]])
    result = run(*summary_arguments)
    if result.returncode != 0 or "4 of     6 windows" not in result.stdout:
        sys.exit(f"draws faults: the good summary failed: {result.stdout}{result.stderr}")
    print("draws faults: good summary: 4 of 6 windows together")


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
    bad = commands.add_parser("faults")
    bad.add_argument("folder")
    args = parser.parse_args()
    if args.command == "faults":
        faults(args.folder)
    elif args.command == "windows":
        found, total = windows(args.run, from_list=False)
        print(f"# {len(found)} of {total} windows (generated by scripts/draws.py windows from the window files)")
        for column, row in found:
            print(column, row)
    else:
        summary(args)


if __name__ == "__main__":
    main()
