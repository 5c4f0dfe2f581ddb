#!/usr/bin/env python3
"""Starting utilization, SLVT share and gated flops over both levels."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", *sys.argv])

LEVELS = ("csi_lane", "csi_engine")
STAGES = ("final", "route", "grt", "cts", "place")
STARTING_UTILIZATION = {"csi_lane": 60.0, "csi_engine": 54.0}

# Physical-only cells by LEF class: well taps and end caps, filler and decap
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

failures = []


class CannotRead(Exception):
    pass


def report(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def describe(path):
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(path.stat().st_mtime))
    return f"{path} ({stamp} UTC)"


def checkout():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head.stdout.strip() + (" with local changes" if dirty.stdout.strip() else "")


# Liberty
def typical_libraries():
    # The flow's own list, so that the releases match what it reads
    result = subprocess.run(["make", "-pq", "FORCE"], capture_output=True, text=True)
    match = re.search(r"^TYPICAL_CELL_LIBS := (.*)$", result.stdout, re.M)
    if not match:
        raise CannotRead("TYPICAL_CELL_LIBS not found in the Makefile's database (make -pq)")
    paths = [Path(name) for name in match.group(1).split() if re.search(r"_(SEQ|INVBUF)_", name)]
    missing = [str(path) for path in paths if not path.exists()]
    if not paths or missing:
        raise CannotRead(f"Liberty files missing: {' '.join(missing) or 'no SEQ or INVBUF library listed'}")
    return paths


def scan_liberty(path):
    """Kind, clock pin, inputs, output functions and gate output of every cell in one file."""
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    depth = 0
    cell = pin = None
    with opener(path, "rt") as text:
        for line in text:
            stripped = line.strip()
            if depth == 1 and (match := re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)):
                cell = {"kind": None, "clock": None, "inputs": [], "outputs": {}, "gate_out": None}
                cells[match.group(1)] = cell
            elif cell is not None and depth == 2:
                if match := re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped):
                    pin = match.group(1)
                elif re.match(r"(ff|latch)\s*\(", stripped):
                    cell["kind"] = cell["kind"] or "register"
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell["kind"] = "gate"
            elif cell is not None and depth == 3 and pin:
                if re.match(r"direction\s*:\s*input", stripped):
                    cell["inputs"].append(pin)
                elif match := re.match(r"function\s*:\s*\"(.*)\"", stripped):
                    cell["outputs"][pin] = match.group(1).replace(" ", "")
                elif re.match(r"clock\s*:\s*true", stripped):
                    cell["clock"] = pin
                elif re.match(r"clock_gate_out_pin\s*:\s*true", stripped):
                    cell["gate_out"] = pin
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return cells


def classify(paths):
    registers, gates, repeaters = {}, {}, {}
    for path in paths:
        for name, cell in scan_liberty(path).items():
            if cell["kind"] == "register" and cell["clock"]:
                registers[name] = cell["clock"]
            elif cell["kind"] == "gate" and cell["gate_out"]:
                gates[name] = cell["gate_out"]
            elif len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
                source = cell["inputs"][0]
                function = next(iter(cell["outputs"].values()))
                if function in (source, f"!{source}", f"(!{source})"):
                    repeaters[name] = source
    if not registers or not gates or not repeaters:
        raise CannotRead("no flops, clock gates or buffers found in the Liberty files")
    return registers, gates, repeaters


# Databases
def load(path):
    if not path.exists():
        raise CannotRead(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRead(f"{path} holds no design")
    return db, chip.getBlock()


def latest_stage(level):
    for stage in STAGES:
        path = Path("build") / level / f"{stage}.odb"
        if path.exists():
            if stage != "final":
                print(f"note: build/{level}/final.odb missing, using {path}")
            return path
    raise CannotRead(f"no database for {level} (tried {', '.join(s + '.odb' for s in STAGES)} in build/{level})")


def is_physical_only(master):
    return master.getType().startswith(PHYSICAL_ONLY)


def area(master):
    return master.getWidth() * master.getHeight()


# Starting utilization
def starting_utilization(level, path, target, tolerance):
    _, block = load(path)
    core = block.getCoreArea()
    if core.dx() * core.dy() == 0:
        raise CannotRead(f"{path} has no core area")
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("CORE_WELLTAP") or master.getType().startswith("ENDCAP"):
            continue
        if master.isBlock():
            macros += area(master)
        else:
            cells += area(master)
    dbu = block.getDbUnitsPerMicron()
    value = 100.0 * (cells + macros) / (core.dx() * core.dy())
    report(abs(value - target) <= tolerance,
           f"starting utilization {level}: {value:.1f}% (cells {cells / dbu**2:.0f} um2, macros "
           f"{macros / dbu**2:.0f} um2, core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um), "
           f"target {target:g}% within {tolerance:g} point, from {describe(path)}")


# SLVT share
def cell_counts(block):
    counts = Counter()
    excluded = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if is_physical_only(master):
            excluded[master.getName()] += 1
            continue
        counts["all"] += 1
        if master.getName().endswith("_ASAP7_75t_SL"):
            counts["slvt"] += 1
    return counts, excluded


# Clock gating
class ClockTrace:
    """Follows a clock pin back through buffers and inverters to its source."""

    def __init__(self, gates, repeaters):
        self.gates = gates
        self.repeaters = repeaters
        self.sources = {}

    def source_of(self, net):
        if net is None:
            return "unconnected"
        key = net.getName()
        if key in self.sources:
            return self.sources[key]
        self.sources[key] = "loop"
        found = self.driver(net)
        self.sources[key] = found
        return found

    def driver(self, net):
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if self.gates.get(name) == pin:
                return "gated"
            if name in self.repeaters:
                source = inst.findITerm(self.repeaters[name])
                return self.source_of(source.getNet() if source else None)
            return f"cell {name}"
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return f"port {bterm.getName()}"
        return "undriven"


def flop_sources(block, registers, trace):
    """(module prefix, source) for every flop of a block."""
    found = []
    for inst in block.getInsts():
        clock_pin = registers.get(inst.getMaster().getName())
        if clock_pin is None:
            continue
        iterm = inst.findITerm(clock_pin)
        source = trace.source_of(iterm.getNet() if iterm else None)
        name = inst.getName()
        found.append((name.rsplit("/", 1)[0] if "/" in name else "(top)", source))
    return found


def main():
    parser = argparse.ArgumentParser(description="Layout figures that sign-off does not judge.")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=PATH",
                        help="database of a level (default: build/LEVEL/final.odb or the latest stage)")
    parser.add_argument("--floorplan", action="append", default=[], metavar="LEVEL=PATH",
                        help="floorplan database of a level (default: build/LEVEL/floorplan.odb)")
    parser.add_argument("--utilization", action="append", default=[], metavar="LEVEL=PCT",
                        help="starting utilization target of a level")
    parser.add_argument("--tolerance", type=float, default=1.0, help="utilization tolerance in points")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share of cells in percent")
    parser.add_argument("--min-gated", type=float, default=92.0, help="smallest share of flops behind clock gates")
    args = parser.parse_args(sys.argv[1:])

    def pairs(items, convert):
        found = {}
        for item in items:
            level, _, value = item.partition("=")
            if level not in LEVELS or not value:
                parser.error(f"{item}: expected LEVEL=VALUE with LEVEL one of {', '.join(LEVELS)}")
            found[level] = convert(value)
        return found

    chosen = pairs(args.odb, Path)
    floorplans = pairs(args.floorplan, Path)
    targets = {**STARTING_UTILIZATION, **pairs(args.utilization, float)}
    print(f"checkout {checkout()}")

    # Starting utilization
    for level in LEVELS:
        path = floorplans.get(level, Path("build") / level / "floorplan.odb")
        try:
            starting_utilization(level, path, targets[level], args.tolerance)
        except CannotRead as error:
            report(False, f"starting utilization {level}: cannot read: {error}")

    # Both levels
    try:
        registers, gates, repeaters = classify(typical_libraries())
        paths = {level: chosen.get(level) or latest_stage(level) for level in LEVELS}
        _, lane = load(paths["csi_lane"])
        _, engine = load(paths["csi_engine"])
    except CannotRead as error:
        report(False, f"SLVT share and gated flops: cannot read: {error}")
        sys.exit(1)
    used = f"{describe(paths['csi_engine'])} and {describe(paths['csi_lane'])}"
    lane_instances = sorted(inst.getName() for inst in engine.getInsts() if inst.getMaster().getName() == "csi_lane")
    lane_count = len(lane_instances)
    print(f"N_LANES = {lane_count} ({' '.join(lane_instances)}) in {paths['csi_engine']}")
    if lane_count == 0:
        report(False, f"no csi_lane instance in {paths['csi_engine']}")

    # SLVT share
    engine_cells, engine_excluded = cell_counts(engine)
    lane_cells, lane_excluded = cell_counts(lane)
    for level, excluded in (("csi_engine", engine_excluded), ("csi_lane", lane_excluded)):
        listed = ", ".join(f"{name} {count}" for name, count in sorted(excluded.items())) or "none"
        print(f"excluded as physical-only in {level} (LEF class WELLTAP, SPACER, ENDCAP): {listed}")
    total = engine_cells["all"] + lane_count * lane_cells["all"]
    slvt = engine_cells["slvt"] + lane_count * lane_cells["slvt"]
    print(f"cells: engine {engine_cells['all']} ({engine_cells['slvt']} SLVT), "
          f"lane {lane_cells['all']} ({lane_cells['slvt']} SLVT) x {lane_count}")
    if total:
        share = 100.0 * slvt / total
        report(share <= args.max_slvt,
               f"SLVT share {share:.1f}% ({slvt} of {total} cells over all levels), limit {args.max_slvt:g}%, from {used}")
    else:
        report(False, f"SLVT share: no standard cells in {used}")

    # Flops behind clock gates
    trace = ClockTrace(gates, repeaters)
    engine_flops = flop_sources(engine, registers, trace)
    lane_flops = flop_sources(lane, registers, ClockTrace(gates, repeaters))
    lane_clock = {}
    for name in lane_instances:
        iterm = engine.findInst(name).findITerm("clk")
        lane_clock[name] = trace.source_of(iterm.getNet() if iterm else None)
        print(f"{name}/clk: {lane_clock[name]}")

    ungated = Counter()
    gated = 0
    for prefix, source in engine_flops:
        if source == "gated":
            gated += 1
        else:
            ungated[(prefix, source)] += 1
    for name in lane_instances:
        for prefix, source in lane_flops:
            if source == "port clk":
                source = lane_clock[name]
            if source == "gated":
                gated += 1
            else:
                ungated[(f"{name}/{prefix}" if prefix != "(top)" else name, source)] += 1
    flops = len(engine_flops) + lane_count * len(lane_flops)
    print(f"flops: engine {len(engine_flops)}, lane {len(lane_flops)} x {lane_count}")
    for (prefix, source), count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
        print(f"  ungated {count:6d}  {prefix}  (clock from {source})")
    if flops:
        share = 100.0 * gated / flops
        report(share >= args.min_gated,
               f"flops behind clock gates {share:.1f}% ({gated} of {flops} over all levels), "
               f"limit {args.min_gated:g}%, from {used}")
    else:
        report(False, f"flops behind clock gates: no flops in {used}")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
