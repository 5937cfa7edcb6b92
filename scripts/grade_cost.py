#!/usr/bin/env python3
"""What the 1.1 GHz grade costs against the 1.0 GHz grade, level by level, as a reStructuredText table.

usage: grade_cost.py G1000_BUILD G1100_BUILD

Each build folder is the build/ of one whole run: the 1.0 GHz grade's (sign-off runs wfe_*-base and -range,
own checks under own/ and range/own/, power-sum under power_sum/) and the 1.1 GHz grade's (runs
wfe_*_g1100-base and -range, own checks under g1100/own/ and g1100/range/own/, power-sum and path groups under
g1100/). A missing report or an unread line fails the run.
"""
import json
import re
import sys

LEVELS = [("Base lane", "lane", "base"), ("Base top", "top", "base"),
          ("Range lane", "lane", "range"), ("Range top", "top", "range")]


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"grade_cost: {error}")


def report(build, grade, level, rev):
    name = f"wfe_{level}{'_g1100' if grade == 1100 else ''}-{rev}"
    return json.loads(read(f"{build}/signoff/{name}/report.json"))


def own(build, grade, rev):
    base = f"{build}/g1100" if grade == 1100 else build
    return f"{base}/own" if rev == "base" else f"{base}/range/own"


def slvt(build, grade, level, rev):
    text = read(f"{own(build, grade, rev)}/vt/{level}.txt")
    match = re.search(r"-slvt: \d+ SLVT of \d+ cells \(([\d.]+)%\)", text)
    if not match:
        sys.exit(f"grade_cost: no SLVT share in {own(build, grade, rev)}/vt/{level}.txt")
    return f"{match.group(1)}%"


def hold_cells(build, grade, level, rev):
    text = read(f"{own(build, grade, rev)}/hold/{level}.txt")
    match = re.search(r"-hold-cells: (\d+) delay cells", text)
    if not match:
        sys.exit(f"grade_cost: no hold cell count in {own(build, grade, rev)}/hold/{level}.txt")
    return f"{int(match.group(1)):,}"


def sum_power(build, grade, level, rev):
    folder = f"{build}/g1100/power_sum" if grade == 1100 else f"{build}/power_sum"
    name = f"wfe_{level}{'_g1100' if grade == 1100 else ''}-{rev}"
    for line in read(f"{folder}/summary.txt").splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[1] == name:
            return f"{float(fields[3]):.1f} mW"
    # a summary that stopped before the tops: the figure from the run's own log
    config = f"wfe_{level}{'_range' if rev == 'range' else ''}{'_g1100' if grade == 1100 else ''}"
    match = re.search(r"^figures: power_mw=([\d.]+)", read(f"{folder}/{config}.log"), re.M)
    if not match:
        sys.exit(f"grade_cost: no sum load power of {name} in {folder}")
    return f"{float(match.group(1)):.1f} mW"


def groups(build, grade, level, rev):
    if grade == 1100:
        name = f"{level}{'_range' if rev == 'range' else ''}_g1100"
    else:
        name = f"{level}{'_range' if rev == 'range' else ''}_1000_at_909"
    text = read(f"{build}/g1100/paths/{name}.txt")
    found = []
    for line in text.splitlines()[2:]:
        match = re.match(r"(.{26}) +(\d+) +(-?[\d.]+|-) ", line)
        if not match:
            sys.exit(f"grade_cost: unread line in {name}.txt: {line}")
        if match.group(3) != "-":
            found.append(f"{match.group(1).strip()} {float(match.group(3)):+.1f}")
    return "; ".join(found)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    builds = {1000: sys.argv[1], 1100: sys.argv[2]}
    rows = [
        ("Cells placed", lambda b, g, l, r, rep: f"{int(rep['figures']['placed_cells']):,}"),
        ("SLVT share", lambda b, g, l, r, rep: slvt(b, g, l, r)),
        ("Utilization", lambda b, g, l, r, rep: f"{rep['figures']['utilisation_pct']:.2f}%" if l == "lane" else "-"),
        ("Hold delay cells", lambda b, g, l, r, rep: hold_cells(b, g, l, r)),
        ("Clock insertion at SS", lambda b, g, l, r, rep: f"{1000 * rep['figures']['clock_arrival_clk_func_SS_ns']:.0f} ps"),
        ("Setup at SS", lambda b, g, l, r, rep: f"{1000 * rep['figures']['setup_slack_ns']:+.1f} ps"),
        ("Hold at FF", lambda b, g, l, r, rep: f"{1000 * rep['figures']['hold_slack_ns']:+.1f} ps"),
        ("Power, workload", lambda b, g, l, r, rep: f"{rep['figures']['power_mw']:.1f} mW"),
        ("Power, all lanes kind 1 SUM", lambda b, g, l, r, rep: sum_power(b, g, l, r)),
    ]
    print(".. list-table::\n   :header-rows: 1\n   :widths: 16 21 21 21 21\n")
    print("   * - Figure (1.0 GHz / 1.1 GHz)")
    for title, _, _ in LEVELS:
        print(f"     - {title}")
    reports = {(g, l, r): report(builds[g], g, l, r) for g in builds for _, l, r in LEVELS}
    for title, value in rows:
        print(f"   * - {title}")
        for _, level, rev in LEVELS:
            cells = [value(builds[g], g, level, rev, reports[(g, level, rev)]) for g in (1000, 1100)]
            print(f"     - {cells[0]} / {cells[1]}")
    print("   * - Worst path of each group at 909 ps (release 1.2's layout / the grade's)")
    for _, level, rev in LEVELS:
        print(f"     - {groups(builds[1100], 1000, level, rev)} / {groups(builds[1100], 1100, level, rev)}")


if __name__ == "__main__":
    main()
