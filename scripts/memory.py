#!/usr/bin/env python3
"""Memory of the sign-off runs: measure a run's peak, and start a run only when the machine holds its peak.

  memory.py watch PID OUT
      samples the resident memory of PID and all its descendants every two seconds until PID ends, and writes
      the peak (GB) and the time series to OUT. It watches from beside the run; it does not start it.
  memory.py reserve NAME GB OWNER [--folder DIR] [--timeout S] [--total GB] [--tail GB --after S]
      waits until the reservations of live owners plus GB fit in the machine's memory (less a reserve of 4 GB)
      and the memory now available holds GB, then records NAME with GB for OWNER (a process id, the shell that
      runs the sign-off) in DIR. A reservation of an owner that has ended no longer counts. Exit 1 on time-out.
      With --tail and --after, the reservation counts GB for the first S seconds and the tail's GB after them:
      a run whose peak comes early (a top's sign-off holds most of its memory in its first quarter hour, and
      half of it in the long check of the drawing that follows) then lets the next run start beside its tail.
      With --polite the run also yields: it waits while any run that is not polite waits in DIR, and it needs
      LEAVE GB (--leave) free beside its own, for steps of the other runs that reserve nothing. Reviews beside
      the whole sign-off (make draws) are polite, so that the sign-off's runs go first.
  memory.py release NAME [--folder DIR]
      drops NAME's reservation.

The peaks that make signoff reserves are measured by watch and set in flow/memory.cfg.
"""
import argparse
import json
import os
import sys
import time

RESERVE_GB = 4.0


def meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0]) / 1024 / 1024
    return values


def children_map():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            parents.setdefault(int(fields[1]), []).append(int(entry))
        except (OSError, IndexError):
            continue
    return parents


def tree_rss_gb(pid):
    parents = children_map()
    todo, total = [pid], 0
    while todo:
        current = todo.pop()
        todo.extend(parents.get(current, []))
        try:
            with open(f"/proc/{current}/status") as handle:
                for line in handle:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
        except OSError:
            continue
    return total / 1024 / 1024


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def watch(args):
    start, peak, series = time.time(), 0.0, []
    while alive(args.pid):
        value = tree_rss_gb(args.pid)
        peak = max(peak, value)
        series.append((round(time.time() - start), round(value, 2)))
        time.sleep(2)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"peak_gb {peak:.2f}\nseconds {round(time.time() - start)}\nsamples {len(series)}\n")
        for second, value in series:
            handle.write(f"{second} {value}\n")
    if not series:
        sys.exit(f"memory: process {args.pid} had ended before the first sample")


def reservations(folder):
    held = {}
    if not os.path.isdir(folder):
        return held
    for name in os.listdir(folder):
        if name.startswith("."):
            continue
        try:
            with open(os.path.join(folder, name)) as handle:
                entry = json.load(handle)
        except (OSError, ValueError):
            continue
        if alive(entry["owner"]):
            if "tail" in entry and time.time() - entry["since"] > entry["after"]:
                entry["gb"] = entry["tail"]
            held[name] = entry
        else:
            os.remove(os.path.join(folder, name))
    return held


def waiting(folder):
    """Names of the runs that wait in folder and are not polite, whose owners live."""
    names = []
    for name in os.listdir(folder):
        if not name.startswith(".waiting-"):
            continue
        path = os.path.join(folder, name)
        try:
            with open(path) as handle:
                entry = json.load(handle)
        except (OSError, ValueError):
            continue
        if alive(entry["owner"]):
            names.append(name[len(".waiting-"):])
        else:
            try:
                os.remove(path)
            except OSError:
                pass
    return sorted(names)


def reserve(args):
    marker = os.path.join(args.folder, f".waiting-{args.name}")
    try:
        reserve_waiting(args, marker)
    finally:
        try:
            os.remove(marker)
        except OSError:
            pass


def reserve_waiting(args, marker):
    os.makedirs(args.folder, exist_ok=True)
    total = args.total if args.total else meminfo()["MemTotal"]
    if (args.tail is None) != (args.after is None):
        sys.exit("memory: --tail and --after go together")
    if args.tail is not None and not 0 < args.tail <= args.gb:
        sys.exit(f"memory: the tail of {args.name} ({args.tail} GB) must lie between 0 and its peak ({args.gb} GB)")
    if args.gb > total - RESERVE_GB:
        sys.exit(f"memory: {args.name} needs {args.gb} GB, and the machine has {total:.1f} GB less a reserve of {RESERVE_GB}")
    deadline = time.time() + args.timeout
    lock = os.path.join(args.folder, ".lock")
    said = False
    while True:
        # one reserver at a time decides, so that two runs never count the same free memory
        try:
            descriptor = os.open(lock, os.O_CREAT | os.O_EXCL | os.O_WRONLY)
        except FileExistsError:
            try:
                if time.time() - os.path.getmtime(lock) > 60:
                    os.remove(lock)
            except OSError:
                pass
            time.sleep(1)
            continue
        try:
            held = reservations(args.folder)
            booked = sum(entry["gb"] for entry in held.values())
            available = meminfo()["MemAvailable"]
            # memory that booked runs have not yet taken is still available, so it is counted once
            ahead = waiting(args.folder) if args.polite else []
            leave = args.leave if args.polite else 0.0
            if booked + args.gb <= total - RESERVE_GB and available >= args.gb + leave and not ahead:
                entry = {"gb": args.gb, "owner": args.owner, "since": time.time()}
                tail = ""
                if args.tail is not None:
                    entry.update(tail=args.tail, after=args.after)
                    tail = f", {args.tail} GB after {args.after:.0f} s"
                with open(os.path.join(args.folder, args.name), "w") as handle:
                    json.dump(entry, handle)
                print(f"memory: {args.name} reserves {args.gb} GB{tail} ({booked:.1f} GB booked by "
                      f"{len(held)} runs, {available:.1f} GB available)", flush=True)
                return
        finally:
            os.close(descriptor)
            os.remove(lock)
        if not said:
            yields = f", yielding to {ahead}" if ahead else ""
            print(f"memory: {args.name} waits for {args.gb} GB ({booked:.1f} GB booked by {sorted(held)}, "
                  f"{available:.1f} GB available{yields})", flush=True)
            said = True
            if not args.polite:
                with open(marker, "w") as handle:
                    json.dump({"owner": args.owner, "since": time.time()}, handle)
        if time.time() > deadline:
            sys.exit(f"memory: {args.name} waited {args.timeout} s for {args.gb} GB")
        time.sleep(10)


def release(args):
    try:
        os.remove(os.path.join(args.folder, args.name))
    except FileNotFoundError:
        pass


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("watch")
    one.add_argument("pid", type=int)
    one.add_argument("out")
    one = sub.add_parser("reserve")
    one.add_argument("name")
    one.add_argument("gb", type=float)
    one.add_argument("owner", type=int)
    one.add_argument("--folder", default="build/memory")
    one.add_argument("--timeout", type=float, default=4 * 3600)
    one.add_argument("--total", type=float, default=0.0)
    one.add_argument("--tail", type=float, default=None)
    one.add_argument("--after", type=float, default=None)
    one.add_argument("--polite", action="store_true")
    one.add_argument("--leave", type=float, default=0.0)
    one = sub.add_parser("release")
    one.add_argument("name")
    one.add_argument("--folder", default="build/memory")
    args = parser.parse_args()
    {"watch": watch, "reserve": reserve, "release": release}[args.command](args)


if __name__ == "__main__":
    main()
