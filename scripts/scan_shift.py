#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHAIN_MAX = 800
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Unreadable(Exception):
    pass


def package_constants(path):
    text = Path(path).read_text()
    constants = {}
    for name in ("LANES", "LANE_SCAN_CHAINS", "TOP_SCAN_CHAINS"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise Unreadable(f"{path} gives no {name}")
        constants[name] = int(match.group(1))
    return constants


# cell use, scan flops and port widths of each module of a netlist
def read_netlist(path):
    modules = {}
    module = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["module"]:
            module = {"cells": {}, "empty": set(), "flops": 0, "plain": 0, "spare": 0, "ports": {}}
            modules[words[1].split("(")[0]] = module
            continue
        if module is None:
            continue
        port = PORT.match(line)
        if port:
            width = 1 if port.group(2) is None else abs(int(port.group(2)) - int(port.group(3))) + 1
            module["ports"][port.group(4)] = width
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(1) not in KEYWORDS:
            cell = instance.group(1)
            module["cells"][cell] = module["cells"].get(cell, 0) + 1
            if instance.group(3).strip() == ");":
                module["empty"].add(cell)
            if SCAN_FLOP.match(cell) and instance.group(2).lstrip("\\").startswith("spare_"):
                module["spare"] += 1
            elif SCAN_FLOP.match(cell):
                module["flops"] += 1
            elif PLAIN_FLOP.match(cell):
                module["plain"] += 1
    if not modules:
        raise Unreadable(f"{path} holds no module")
    return modules


def cell_models(libraries, output):
    reads = " ".join(libraries)
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {reads}; write_verilog -noattr {output}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"the cell models were not written from the Liberty: {result.stderr.strip()[-400:]}")
    return set(re.findall(r"^module\s+(\w+)", Path(output).read_text(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="clock gate and macro models")
    parser.add_argument("--package", default="rtl/wfe_pkg.sv")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    results = []

    def item(name, good, text):
        results.append((name, good, text))

    try:
        constants = package_constants(args.package)
        build = Path(args.build)
        build.mkdir(parents=True, exist_ok=True)
        netlists = [args.netlist]
        if args.level == "top":
            if not args.lane_netlist:
                raise Unreadable("the top needs --lane-netlist")
            netlists.append(args.lane_netlist)
        modules = {}
        for path in netlists:
            if not Path(path).is_file():
                raise Unreadable(f"{path} is missing")
            modules.update(read_netlist(path))
        for name in ("wfe_lane",) + (("wfe_top",) if args.level == "top" else ()):
            if name not in modules:
                raise Unreadable(f"no module {name} in {' '.join(netlists)}")

        # Cells with a function come from the Liberty, the clock gate and the macro from their own models.
        # Fill, tap and decap cells have no pins and get an empty module.
        models = cell_models(args.liberty, build / "cells.v")
        for path in args.models:
            models |= set(re.findall(r"^module\s+(\w+)", Path(path).read_text(), re.M))
        used = set()
        empty = set()
        for module in modules.values():
            used |= set(module["cells"])
            empty |= module["empty"]
        missing = sorted(used - models - set(modules))
        unmodelled = [cell for cell in missing if cell not in empty]
        if unmodelled:
            raise Unreadable(f"no model for {', '.join(unmodelled[:8])}")
        (build / "physical.v").write_text("".join(f"module {cell};\nendmodule\n" for cell in missing))

        # chain ports
        lane = modules["wfe_lane"]
        lane_chains = constants["LANE_SCAN_CHAINS"]
        ports = {"scan_in": lane["ports"].get("scan_in"), "scan_out": lane["ports"].get("scan_out")}
        item("lane-ports", ports == {"scan_in": lane_chains, "scan_out": lane_chains},
             f"wfe_lane has {ports['scan_in']} scan inputs and {ports['scan_out']} scan outputs, "
             f"LANE_SCAN_CHAINS = {lane_chains}")
        chains = lane_chains
        if args.level == "top":
            top = modules["wfe_top"]
            chains = constants["LANES"] * lane_chains + constants["TOP_SCAN_CHAINS"]
            ports = {"scan_in": top["ports"].get("scan_in"), "scan_out": top["ports"].get("scan_out")}
            item("top-ports", ports == {"scan_in": chains, "scan_out": chains},
                 f"wfe_top has {ports['scan_in']} scan inputs and {ports['scan_out']} scan outputs, "
                 f"{constants['LANES']} x {lane_chains} + TOP_SCAN_CHAINS = {chains}")

        # build and shift
        bench = "top_shift" if args.level == "top" else "lane_shift"
        # At the top the lane is built once as a block of its own, not flattened eight times, which took
        # four times as long.
        (build / "bench.vlt").write_text('`verilator_config\n'
                                         + ('hier_block -module "wfe_lane"\n' if args.level == "top" else ""))
        sources = [str(build / "bench.vlt"), args.package, *args.models, str(build / "cells.v"),
                   str(build / "physical.v"), *netlists, "tb/scan/scan_shift_check.sv", f"tb/scan/{bench}.sv"]
        command = ["verilator", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
                   "--threads", "1", "--timescale", "1ns/1ps", "--top-module", bench, "-j", "4",
                   "-Mdir", str(build / "obj"), "-o", bench, *sources]
        if args.level == "top":
            # In a hierarchical build the simulator's generated makefile names the lane block's two outputs in
            # one rule, so a parallel build ran that rule twice at once, and one compile read a header that
            # the other was rewriting (the 1.1 GHz top's check in release 1.5's run). The block and the top are
            # therefore translated first, in one serial step, and only the compile runs in parallel.
            commands = [command + ["--cc", "--exe", "--main", "--hierarchical"],
                        ["make", "-C", str(build / "obj"), "-f", f"V{bench}_hier.mk", "-j", "4", "hier_build"]]
        else:
            commands = [command + ["--binary"]]
        with open(build / "build.log", "w") as log:
            for step in commands:
                log.write(" ".join(step) + "\n")
                log.flush()
                if subprocess.run(step, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode != 0:
                    raise Unreadable(f"the bench did not build, see {build / 'build.log'}")
        with open(build / "shift.log", "w") as log:
            run = subprocess.run([str(build / "obj" / bench), "+verilator+rand+reset+2"], stdout=log,
                                 stderr=subprocess.STDOUT, timeout=args.timeout)
        text = (build / "shift.log").read_text()
        lengths = {int(chain): (None if length == "none" else int(length))
                   for chain, length in re.findall(r"^chain (\d+) length (\d+|none)$", text, re.M)}
        if run.returncode != 0 or "shifted" not in text or len(lengths) != chains:
            raise Unreadable(f"the shift run ended early or printed {len(lengths)} of {chains} chains, "
                             f"see {build / 'shift.log'}")

        # each chain, then the flops that the chains hold against those of the netlist
        owners = {}
        for chain in range(chains):
            if chain < constants["LANES"] * lane_chains and args.level == "top":
                owner = f"u_lane{chain // lane_chains}"
            elif args.level == "top":
                owner = "wfe_top"
            else:
                owner = "wfe_lane"
            owners.setdefault(owner, []).append(chain)
            length = lengths[chain]
            name = f"chain-{chain}"
            if length is None:
                item(name, False, f"{owner}: the pattern does not leave scan_out[{chain}] at any length up to "
                                  f"{CHAIN_MAX + 16}")
            else:
                item(name, length <= CHAIN_MAX,
                     f"{owner}: the pattern leaves scan_out[{chain}] after exactly {length} shifts"
                     + ("" if length <= CHAIN_MAX else f", over {CHAIN_MAX}"))
        for owner, members in owners.items():
            module = modules["wfe_top" if owner == "wfe_top" else "wfe_lane"]
            held = sum(lengths[chain] or 0 for chain in members)
            item(f"{owner}-flops", held == module["flops"],
                 f"{len(members)} chains hold {held} flops, and the netlist has {module['flops']} scan flops"
                 + (f" ({module['plain']} flops without a scan twin stay off the chains)" if module["plain"] else "")
                 + (f" ({module['spare']} spare flops stay off the chains)" if module["spare"] else ""))
    except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
        item("run", False, f"can't run: {error}")

    failures = 0
    for name, good, text in results:
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        failures += not good
    print(f"{args.level}: {len(results) - failures} of {len(results)} items pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
