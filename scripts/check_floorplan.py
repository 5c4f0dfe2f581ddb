#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets."""

import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

MICRON = 1000

# Pin side and layer by port name, first match wins
PIN_SIDES = {
    "csi_lane": [
        (r"^(g_|job_|clk$|rst_n$|test_mode$|scan_en$|scan_in)", "west"),
        (r"^(res_|scan_out)", "east"),
    ],
    "csi_engine": [
        (r"^(re|ch)_", "west"),
        (r"^rpt_", "east"),
        (r"^(ahb_|hclk$|hresetn$)", "north"),
        (r"^(clk$|rst_n$|test_mode$|scan_)", "south"),
    ],
}
PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}

STARTING_UTILIZATION = {"csi_lane": 60.0, "csi_engine": 54.0}
UTILIZATION_TOLERANCE = 1.5
TOP_SIGNAL_LAYER = {"csi_lane": "M5", "csi_engine": "M7"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SUPPLY_TOP = {"csi_lane": "M6", "csi_engine": "M9"}
SUPPLY_STRAPS = {"csi_lane": {"M5", "M6"}, "csi_engine": {"M5", "M8", "M9"}}
SUPPLY_PIN_LAYERS = {"csi_lane": {"M6"}, "csi_engine": {"M8", "M9"}}
MACRO_HALO = 2.0
ROW = 270
LANE_CHANNEL = 14.0

failures = []


def check(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def is_tap(master):
    return master.getName().startswith("TAPCELL")


def starting_utilization(level, block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_tap(master):
            used += master.getWidth() * master.getHeight()
    return 100.0 * used / (core.dx() * core.dy())


def side_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def check_pins(level, block):
    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((s for pattern, s in PIN_SIDES[level] if re.search(pattern, name)), None)
        pins = bterm.getBPins()
        if side is None or not pins:
            wrong.append(f"{name} (no rule or no pin)")
            continue
        box = pins[0].getBoxes()[0]
        found = side_of(box, die)
        layer = box.getTechLayer().getName()
        if found != side or layer != PIN_LAYERS[side]:
            wrong.append(f"{name} on {found} {layer}, wants {side} {PIN_LAYERS[side]}")
    check(not wrong, f"pin sides and layers ({len(wrong)} wrong) {' '.join(wrong[:5])}")


def near(box, other, margin):
    """True if box comes closer than margin to other (database units)."""
    return (box.xMax() > other.xMin() - margin and box.xMin() < other.xMax() + margin
            and box.yMax() > other.yMin() - margin and box.yMin() < other.yMax() + margin)


def check_keepouts(block, macros):
    # The keep-out is made by cutting rows, so it holds at every stage,
    # while cells before legalization may still sit across it.
    halo = int(MACRO_HALO * MICRON) - 1
    intruders = sum(1 for row in block.getRows() for macro in macros if near(row.getBBox(), macro.getBBox(), halo))
    check(intruders == 0, f"no row within {MACRO_HALO} um of a macro ({intruders} found)")


def check_macros_legal(block, macros):
    core = block.getCoreArea()
    bad = []
    for index, macro in enumerate(macros):
        box = macro.getBBox()
        if not macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            bad.append(f"{macro.getName()} not fixed")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            bad.append(f"{macro.getName()} outside the core")
        for other in macros[index + 1:]:
            if near(box, other.getBBox(), 1):
                bad.append(f"{macro.getName()} overlaps {other.getName()}")
    check(not bad, f"macros fixed, inside the core, apart {' '.join(bad)}")


def pin_edge(macro):
    """x of the edge that carries an SRAM's pins (west at R0, east at MY)."""
    box = macro.getBBox()
    return box.xMax() if macro.getOrient() == "MY" else box.xMin()


def check_engine_macros(block, macros):
    core = block.getCoreArea()
    sram = {}
    lanes = []
    for macro in macros:
        if macro.getMaster().getName() == "csi_lane":
            lanes.append(macro)
        else:
            match = re.search(r"(ram_[a-z]+\d*)", macro.getName())
            sram[match.group(1)] = macro
    names = ("ram_nest0", "ram_nest1", "ram_smp0", "ram_smp1", "ram_cov0", "ram_cov1", "ram_cov2", "ram_cov3", "ram_score")
    missing = [name for name in names if name not in sram]
    check(not missing, f"every SRAM in the netlist {' '.join(missing)}")
    if missing:
        return

    for west, east in (("ram_nest0", "ram_nest1"), ("ram_smp0", "ram_smp1"), ("ram_cov0", "ram_cov2"), ("ram_cov1", "ram_cov3")):
        left, right = sram[west], sram[east]
        facing = (pin_edge(left) == left.getBBox().xMax() and pin_edge(right) == right.getBBox().xMin()
                  and left.getBBox().xMax() < right.getBBox().xMin())
        check(facing, f"{west} ({left.getOrient()}) and {east} ({right.getOrient()}) face a shared channel")
    # place_macro snaps pins to the routing tracks, and 84 um is no whole
    # number of rows, so flush means within one row of the edge.
    check(0 <= sram["ram_nest0"].getBBox().yMin() - core.yMin() < ROW, "estimator pair flush with the south edge")
    check(0 <= core.yMax() - sram["ram_smp0"].getBBox().yMax() < ROW, "sample pair flush with the north edge")
    check(sram["ram_smp0"].getBBox().xMin() > sram["ram_nest1"].getBBox().xMax(), "sample pair east of the estimator pair")
    for name in ("ram_cov0", "ram_cov1", "ram_cov2", "ram_cov3"):
        check(sram[name].getBBox().yMax() < sram["ram_smp0"].getBBox().yMin(), f"{name} below the sample pair")
    score = sram["ram_score"]
    check(score.getBBox().xMax() == core.xMax() and score.getOrient() == "R0",
          "ram_score flush with the east edge, pins facing west")

    lanes.sort(key=lambda lane: lane.getBBox().yMin())
    column = {lane.getBBox().xMin() for lane in lanes}
    check(len(column) == 1 and all(lane.getOrient() == "R0" for lane in lanes),
          f"{len(lanes)} lanes in one column at R0")
    gaps = [(upper.getBBox().yMin() - lower.getBBox().yMax()) / MICRON for lower, upper in zip(lanes, lanes[1:])]
    check(all(gap >= LANE_CHANNEL - 0.01 for gap in gaps), f"lane channels {gaps} um, at least {LANE_CHANNEL}")


def check_layers(level, db, block):
    tech = db.getTech()
    top = tech.findRoutingLayer(block.getMaxRoutingLayer()).getName()
    check(top == TOP_SIGNAL_LAYER[level], f"top signal layer {top}, wants {TOP_SIGNAL_LAYER[level]}")
    layers = set()
    pin_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    layers.add(box.getTechLayer().getName())
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                pin_layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
    top = max(layers, key=LAYER_ORDER.index) if layers else "none"
    check(top == SUPPLY_TOP[level] and SUPPLY_STRAPS[level] <= layers,
          f"supply wires on {sorted(layers)}, straps on {sorted(SUPPLY_STRAPS[level])}, none above {SUPPLY_TOP[level]}")
    check(pin_layers and pin_layers <= SUPPLY_PIN_LAYERS[level], f"supply pins on {sorted(pin_layers)}")


def reaches(net, source):
    """True if net is source, or is fed from it through buffers only."""
    while net is not None and net != source:
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            return False
        net = next(iterm.getNet() for iterm in driver.getInst().getITerms() if iterm.isInputSignal())
    return net is not None


def check_scan(block):
    scan_en = block.findBTerm("scan_en").getNet()
    plain = 0
    loose = 0
    gates_tied = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("DFF"):
            plain += 1
        elif name.startswith("SDF") and not reaches(inst.findITerm("SE").getNet(), scan_en):
            loose += 1
        elif name.startswith("ICG"):
            if not reaches(inst.findITerm("SE").getNet(), scan_en):
                gates_tied += 1
    check(plain == 0, f"every flop is a scan flop ({plain} plain)")
    check(loose == 0, f"every scan flop has SE on scan_en ({loose} not)")
    check(gates_tied == 0, f"every clock gate has its test pin on scan_en ({gates_tied} not)")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in PIN_SIDES:
        sys.exit("usage: check_floorplan.py csi_lane|csi_engine PLACED.odb")
    level, placed = sys.argv[1], Path(sys.argv[2])

    _, floorplan = load(placed.with_name("floorplan.odb"))
    utilization = starting_utilization(level, floorplan)
    target = STARTING_UTILIZATION[level]
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"starting utilization {utilization:.1f}%, wants {target} +- {UTILIZATION_TOLERANCE}")

    db, block = load(placed)
    unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
    check(unplaced == 0, f"every instance placed ({unplaced} not)")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check_pins(level, block)
    check_keepouts(block, macros)
    if level == "csi_engine":
        check_macros_legal(block, macros)
        check_engine_macros(block, macros)
    check_layers(level, db, block)
    check_scan(block)

    print(f"{level}: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
