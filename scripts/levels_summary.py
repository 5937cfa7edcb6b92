#!/usr/bin/env python3
"""Table of a whole sign-off's runs, one row for each configuration, from what each run left behind.

  levels_summary.py STATUS MEMORY [--release] [--runs DIR] CONFIG=RUN...

STATUS holds CONFIG.status for each CONFIG (the exit status of its sign-off run, written by make), MEMORY holds
CONFIG.txt (its peak and run time, from scripts/memory.py watch), and RUN names the folder DIR/RUN of its report
(DIR is build/signoff unless --runs gives another). A configuration passes only if its run exited 0, its report says PASS and, with --release, that the
run applied the release bars. A missing or unreadable file fails its configuration. The last line is the count.
"""
import json
import os
import sys


def read_memory(path):
    peak = seconds = None
    with open(path) as handle:
        for line in handle:
            key, _, value = line.partition(" ")
            if key == "peak_gb":
                peak = float(value)
            elif key == "seconds":
                seconds = float(value)
    if peak is None or seconds is None:
        raise ValueError(f"{path}: no peak_gb or seconds line")
    return peak, seconds


def row(folder, memory, runs, config, run, release):
    problems, cells = [], {}
    try:
        with open(os.path.join(folder, f"{config}.status")) as handle:
            status = int(handle.read().strip())
        if status != 0:
            problems.append(f"exit status {status}")
    except (OSError, ValueError) as error:
        problems.append(f"no exit status ({error})")
    try:
        with open(os.path.join(runs, run, "report.json")) as handle:
            report = json.load(handle)
        figures = report["figures"]
        cells["verdict"] = report["verdict"]
        if report["verdict"] != "PASS":
            problems.append(f"verdict {report['verdict']}")
        if release and report.get("release") is not True:
            problems.append("the run did not apply the release bars")
        cells["setup"] = f"{1000 * figures['setup_slack_ns']:+.1f}"
        cells["hold"] = f"{1000 * figures['hold_slack_ns']:+.1f}"
        cells["power"] = f"{figures['power_mw']:.2f}"
        cells["drop"] = f"{figures['ir_drop_pct']:.2f}"
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"report unreadable ({error!r})")
    try:
        peak, seconds = read_memory(os.path.join(memory, f"{config}.txt"))
        cells["peak"] = f"{peak:.2f}"
        cells["minutes"] = f"{seconds / 60:.0f}"
    except (OSError, ValueError) as error:
        problems.append(f"no memory record ({error})")
    return cells, problems


def main():
    args = sys.argv[1:]
    release = "--release" in args
    args = [arg for arg in args if arg != "--release"]
    runs = "build/signoff"
    if "--runs" in args:
        at = args.index("--runs")
        if at + 1 >= len(args):
            sys.exit(__doc__)
        runs = args[at + 1]
        del args[at:at + 2]
    if len(args) < 3 or any("=" not in arg for arg in args[2:]):
        sys.exit(__doc__)
    folder, memory, pairs = args[0], args[1], [arg.split("=", 1) for arg in args[2:]]
    header = ("Configuration", "Run", "Verdict", "Setup ps", "Hold ps", "Power mW", "Drop %", "Peak GB", "Minutes")
    widths = (22, 22, 8, 9, 8, 9, 7, 8, 8)
    print("".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip())
    passed, notes = 0, []
    for config, run in pairs:
        cells, problems = row(folder, memory, runs, config, run, release)
        keys = ("verdict", "setup", "hold", "power", "drop", "peak", "minutes")
        line = [config, run] + [cells.get(key, "-") for key in keys]
        print("".join(f"{text:<{width}}" for text, width in zip(line, widths)).rstrip())
        if problems:
            notes.append(f"FAIL {config}: {'; '.join(problems)}")
        else:
            passed += 1
    for note in notes:
        print(note)
    print("bars: release" if release else "bars: ordinary (no --release)")
    print(f"levels: {passed} of {len(pairs)} items pass")
    sys.exit(0 if passed == len(pairs) else 1)


if __name__ == "__main__":
    main()
