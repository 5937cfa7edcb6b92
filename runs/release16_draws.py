#!/usr/bin/env python3
"""Generator of the record of release 1.6's second draws (run record Release 1.6, section Second draws).

  python3 runs/release16_draws.py DRAWS DEFAULT OUT WINDOWS

DRAWS is the draws' build folder (build/draws of the working checkout), DEFAULT the run of record's sign-off
folder (build/signoff of its clone). It writes OUT (runs/release16_draws.txt) and WINDOWS
(runs/release16_windows.txt).

scripts/draws.py summary judges every draw, but it stops on the first window that it can't place, and it
could not place one window in each of three lanes' seed-2 draws (wfe_lane, wfe_lane_range and
wfe_lane_range_g1100): a column of cells just past the window's right edge, kept whole by the cut, holds more
of the window file's vias than the window itself. So this record is made in three parts:

  A. scripts/draws.py summary with seed 1 on all eight layouts, and the mutant draws;
  B. scripts/draws.py summary with seed 2 on the five layouts whose windows it placed;
  C. the three lanes' seed-2 draws: verdict, markers, run time and peak as scripts/draws.py reads them, and
     their windows placed by its rule where that rule decides; where it does not, by the window whose box,
     with a halo of 0.65 um, holds the extent of every via layer from V3 up (the vias that the cut clips).
     The rule fails unless exactly one window holds them. Then the windows of each die covered by the default
     draw and both new ones, and every draw's window list.
"""
import glob
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import draws  # noqa: E402

CONFIGS = {
    "wfe_lane": "wfe_lane-base", "wfe_lane_range": "wfe_lane-range", "wfe_lane_g1100": "wfe_lane_g1100-base",
    "wfe_lane_range_g1100": "wfe_lane_g1100-range", "wfe_top": "wfe_top-base", "wfe_top_range": "wfe_top-range",
    "wfe_top_g1100": "wfe_top_g1100-base", "wfe_top_range_g1100": "wfe_top_g1100-range",
}
UNPLACED = ["wfe_lane", "wfe_lane_range", "wfe_lane_range_g1100"]
UPPER_VIAS = {35, 45, 55, 65, 75, 85, 95}
HALO = 0.65


def summary(folder, default, seeds, configs, mutants):
    command = [sys.executable, "scripts/draws.py", "summary", folder, "--default", default, "--seeds", *seeds,
               "--mutant-seed", "7", "--drc", *[f"{config}={CONFIGS[config]}" for config in configs],
               "--mutants", *mutants]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"release16_draws: {' '.join(command)} failed: {result.stderr}")
    return result.stdout


def without_coverage(text):
    """A summary without its coverage block, which counts one seed; part C counts both."""
    blocks = text.strip().split("\n\n")
    return "\n\n".join(block for block in blocks if not block.startswith("windows of each die"))


def place(run):
    """Windows of one run: scripts/draws.py's rule where it decides, else the extent of the upper vias."""
    import klayout.db as db

    report = json.load(open(os.path.join(run, "report.json")))
    checked, total = draws.window_count(report)
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1)))
    if len(files) != checked:
        sys.exit(f"release16_draws: {run}: {len(files)} window files for {checked}")
    found, by_extent = [], []
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        extents, votes = {}, {}
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                extents[layout.get_info(index).layer] = region.bbox().to_dtype(layout.dbu)
        die = max(extents.values(), key=lambda box: box.area())
        columns, rows = math.ceil(die.width() / 10 - 1e-9), math.ceil(die.height() / 10 - 1e-9)
        width, height = die.width() / columns, die.height() / rows
        for index in layout.layer_indexes():
            if layout.get_info(index).layer not in draws.VIA_LAYERS:
                continue
            for polygon in db.Region(top.begin_shapes_rec(index)).each():
                centre = polygon.bbox().to_dtype(layout.dbu).center()
                place = (int(centre.x // width), int(centre.y // height))
                votes[place] = votes.get(place, 0) + 1
        ranked = sorted(votes.items(), key=lambda item: -item[1])
        if ranked and 2 * ranked[0][1] > sum(votes.values()):
            found.append(ranked[0][0])
            continue
        fits = []
        for column in range(columns):
            for row in range(rows):
                box = db.DBox(column * width - HALO, row * height - HALO, (column + 1) * width + HALO,
                              (row + 1) * height + HALO)
                if all(box.contains(extent.p1) and box.contains(extent.p2)
                       for layer, extent in extents.items() if layer in UPPER_VIAS):
                    fits.append((column, row))
        if len(fits) != 1:
            sys.exit(f"release16_draws: {name}: the upper vias fit windows {fits}")
        found.append(fits[0])
        layers = ", ".join(f"V{(layer - 5) // 10}" if layer > 25 else str(layer)
                           for layer in sorted(extents) if layer in UPPER_VIAS)
        by_extent.append(f"{os.path.basename(name)} in window {fits[0][0]},{fits[0][1]} by the extent of {layers} "
                         f"(most vias: {ranked[0][0][0]},{ranked[0][0][1]} with {ranked[0][1]} of "
                         f"{sum(votes.values())}, {ranked[1][0][0]},{ranked[1][0][1]} with {ranked[1][1]})")
    if len(set(found)) != checked:
        sys.exit(f"release16_draws: {run}: a window was placed twice")
    return sorted(found), total, by_extent


def main():
    folder, default, out, windows_out = sys.argv[1:5]
    part_a = summary(folder, default, ["1"], list(CONFIGS), ["wfe_lane", "wfe_lane_range", "wfe_top", "wfe_top_range"])
    placed_b = [config for config in CONFIGS if config not in UNPLACED]
    part_b = summary(folder, default, ["2"], placed_b, ["wfe_top"]).split("\nmutant check")[0]
    lines = ["Record of release 1.6's second draws (generated by runs/release16_draws.py)", "",
             "A. seed 1 on all eight layouts, and the mutant draws", "", without_coverage(part_a), "",
             "B. seed 2 on the five layouts whose windows scripts/draws.py placed", "", without_coverage(part_b), "",
             "C. seed 2 on the three lanes with a window that scripts/draws.py could not place", "",
             f"{'configuration':24} {'draw':8} {'windows':>8} {'markers':>8} {'stock':>8} {'check s':>8} "
             f"{'run s':>7} {'peak GB':>8}"]
    listing, notes, coverage = [], [], []
    for config, run_name in CONFIGS.items():
        default_windows, total = draws.windows(os.path.join(default, run_name))
        union = set(default_windows)
        listing.append(f"{config} default: " + " ".join(f"{c},{r}" for c, r in default_windows))
        for seed in ("1", "2"):
            run = os.path.join(folder, "drc", f"{config}-seed{seed}")
            if seed == "2" and config in UNPLACED:
                if not os.path.exists(run + ".log.part"):
                    sys.exit(f"release16_draws: {run}.log.part is missing")
                verdict = [line for line in open(run + ".log.part") if line.startswith("SIGNOFF ")]
                if not verdict or not verdict[-1].startswith("SIGNOFF PARTIAL"):
                    sys.exit(f"release16_draws: {run}: no SIGNOFF PARTIAL verdict")
                check = draws.check_of(run, "drc")
                found, count, by_extent = place(run)
                gb, seconds = draws.peak(run)
                lines.append(f"{config:24} {'seed 2':8} {len(found):>8} {check['figures']['drc_violations']['value']:>8} "
                             f"{check['figures']['drc_stock_markers']['value']:>8} {check['seconds']:>8.0f} "
                             f"{seconds:>7} {gb:>8.2f}")
                notes.extend(f"{config} seed 2: {text}" for text in by_extent)
            else:
                found, count = draws.windows(run)
            if count != total:
                sys.exit(f"release16_draws: {run}: {count} windows in the die, the default counts {total}")
            union |= set(found)
            listing.append(f"{config} seed {seed}: " + " ".join(f"{c},{r}" for c, r in found))
        coverage.append(f"{config:24} {len(union):>5} of {total:>5} windows ({100 * len(union) / total:.1f}%)")
    lines += ["", "windows placed by the extent of their upper vias"] + notes
    lines += ["", "windows of each die checked by the default draw and seeds 1 and 2 together"] + coverage
    open(out, "w").write("\n".join(lines) + "\n")
    open(windows_out, "w").write("Windows checked by each draw of the check of the drawing, as column,row of the "
                                 "die's grid of windows of at most 10 um from its lower left corner (generated by "
                                 "runs/release16_draws.py)\n" + "\n".join(listing) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
