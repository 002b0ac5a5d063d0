"""Floorplan and scan targets on the floorplan and placed databases."""

import os
import re
import sys

import odb

UTILISATION = float(os.environ.get("CORE_UTILISATION", "0.54"))
UTILISATION_TOLERANCE = 0.02
PIN_CHANNEL = 12.0
WIDE_PIN_CHANNEL = 20.0
BACK_GAP = 2.0
CLOCK_CHANNEL = 16.0
HALO_X = 1.0
HALO_Y = 1.08
TOP_SIGNAL_LAYER = 7
CHAINS = 8
ROW_ORIENTATIONS = ["MY", "R0", "MY", "R0"]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def load(path):
    if not os.path.isfile(path):
        sys.exit("missing database " + path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDefUnits()


def macro_row(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    return sorted(macros, key=lambda inst: inst.getBBox().xMin())


def memory_role(name):
    for role in ("grid15", "twiddle15", "grid30", "twiddle30"):
        if role in name:
            return role
    return None


def check_utilisation(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("TAPCELL"):
            continue
        used += master.getWidth() * master.getHeight()
    utilisation = used / (core.dx() * core.dy())
    print(f"utilisation at the floorplan {100 * utilisation:.1f}% (target {100 * UTILISATION:.0f}%)")
    if abs(utilisation - UTILISATION) > UTILISATION_TOLERANCE:
        fail(f"utilisation {100 * utilisation:.1f}% is not within 2 points of {100 * UTILISATION:.0f}%")


def check_macros(block):
    macros = macro_row(block)
    core = block.getCoreArea()
    if len(macros) != 8:
        fail(f"{len(macros)} macros, expected 8")
        return
    roles = [memory_role(inst.getName()) for inst in macros]
    expected = ["grid15"] * 3 + ["twiddle15"] + ["grid30"] * 3 + ["twiddle30"]
    if roles != expected:
        fail("macro order west to east is " + " ".join(str(role) for role in roles))
    for position, inst in enumerate(macros):
        orient = inst.getOrient()
        if orient != ROW_ORIENTATIONS[position % 4]:
            fail(f"{inst.getName()} is {orient}, expected {ROW_ORIENTATIONS[position % 4]}")
        if inst.getBBox().yMin() != core.yMin():
            fail(f"{inst.getName()} is not on the south edge of the core")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{inst.getName()} is not fixed")
    gaps = {0: PIN_CHANNEL, 1: BACK_GAP, 2: PIN_CHANNEL, 3: CLOCK_CHANNEL, 4: WIDE_PIN_CHANNEL, 5: BACK_GAP, 6: PIN_CHANNEL}
    for position, width in gaps.items():
        gap = microns(block, macros[position + 1].getBBox().xMin() - macros[position].getBBox().xMax())
        if not width <= gap < width + 0.1:
            fail(f"gap {gap:.3f} um after {macros[position].getName()}, expected {width} um")
    print("macros: " + ", ".join(f"{inst.getName()} {inst.getOrient()}" for inst in macros))


def check_keepouts(block):
    macros = macro_row(block)
    dbu = block.getDefUnits()
    halo_x = round(HALO_X * dbu)
    halo_y = round(HALO_Y * dbu)
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - halo_x, box.yMin(), box.xMax() + halo_x, box.yMax() + halo_y))
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
                intruders += 1
                if intruders <= 5:
                    fail(f"{inst.getName()} lies in the keep-out of {name}")
    if intruders:
        fail(f"{intruders} cells in macro keep-outs")
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    channel_x0 = macros[3].getBBox().xMax()
    channel_x1 = macros[4].getBBox().xMin()
    if not any(blockage.getBBox().xMin() >= channel_x0 and blockage.getBBox().xMax() <= channel_x1 for blockage in soft):
        fail("the clock channel has no soft placement blockage")


def pin_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBPins()[0].getBBox()
    if box.xMin() <= die.xMin():
        return "west", box
    if box.xMax() >= die.xMax():
        return "east", box
    if box.yMax() >= die.yMax():
        return "north", box
    if box.yMin() <= die.yMin():
        return "south", box
    return "inside", box


def check_pins(block):
    macros = macro_row(block)
    channel_x0 = macros[3].getBBox().xMax()
    channel_x1 = macros[4].getBBox().xMin()
    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    band = 40 * block.getDefUnits()
    sides = [
        (r"s_axis_", "west"),
        (r"egress_", "east"),
        (r"apb_", "north"),
        (r"(frame|symbol)_strobe$", "north"),
        (r"(clk_fast|rst_n|scan_.*)$", "south"),
    ]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if not bterm.getBPins():
            fail(f"pin {name} is not placed")
            continue
        edge, box = pin_edge(block, bterm)
        expected = next((side for pattern, side in sides if re.match(pattern, name)), None)
        if expected is None:
            fail(f"pin {name} has no planned edge")
        elif edge != expected:
            fail(f"pin {name} is on the {edge} edge, expected {expected}")
        elif re.match(r"(frame|symbol)_strobe$|clk_fast$|rst_n$|scan_", name):
            if not (channel_x0 <= box.xMin() and box.xMax() <= channel_x1):
                fail(f"pin {name} is not over the clock channel")
        elif name.startswith("apb_") and abs((box.xMin() + box.xMax()) / 2 - centre) > band:
            fail(f"pin {name} is not in the centre of the north edge")
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LAYER:
                    fail(f"pin {name} is on {shape.getTechLayer().getName()}")


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB")) and not inst.getMaster().isBlock()


def reached_pins(net):
    """Input pins reached from a net through buffers and inverters, with the number of inversions on the way."""
    found = []
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        for iterm in net.getITerms() if net else []:
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_repeater(inst):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                step = 1 if inst.getMaster().getName().startswith("INV") else 0
                pending.append((output.getNet(), inversions + step))
            else:
                found.append((iterm, inversions))
        for bterm in net.getBTerms() if net else []:
            if bterm.getIoType() == "OUTPUT":
                found.append((bterm, inversions))
    return found


def check_chains(block):
    found = 0
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    seen = set()
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            fail(f"chain {index} has no scan_in or scan_out port")
            continue
        net = scan_in.getNet()
        length = 0
        inversions = 0
        last = None
        while True:
            steps = [(iterm, count) for iterm, count in reached_pins(net)
                     if isinstance(iterm, odb.dbITerm) and iterm.getMTerm().getName() == "SI"]
            if len(steps) != 1:
                break
            last = steps[0][0].getInst()
            if last.getName() in seen:
                fail(f"chain {index} loops at {last.getName()}")
                break
            seen.add(last.getName())
            length += 1
            inversions += steps[0][1] + 1
            net = last.findITerm("QN").getNet()
        gates = []
        for iterm, count in reached_pins(net):
            if not isinstance(iterm, odb.dbITerm) or not iterm.getInst().getMaster().getName().startswith("AND2"):
                continue
            output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
            ends = [(pin, extra) for pin, extra in reached_pins(output.getNet()) if isinstance(pin, odb.dbBTerm)]
            if [pin.getName() for pin, extra in ends] == [f"scan_out[{index}]"]:
                gates.append((iterm, count + ends[0][1]))
        if length == 0 or len(gates) != 1:
            fail(f"chain {index} stops after {length} flops at {last.getName() if last else 'scan_in'}")
            continue
        gate = gates[0][0].getInst()
        inversions += gates[0][1]
        mode_pins = [pin for pin, count in reached_pins(block.findBTerm("scan_mode").getNet())]
        if not any(pin != gates[0][0] and pin.getInst() == gate for pin in mode_pins if isinstance(pin, odb.dbITerm)):
            fail(f"scan_out[{index}] is not gated by scan_mode")
        if inversions % 2:
            fail(f"chain {index} inverts its data")
        if "sync_stage1" in last.getName():
            fail(f"chain {index} ends on the synchronizer stage {last.getName()}")
        found += 1
        print(f"chain {index}: {length} flops, last {last.getName()}")
    if found != CHAINS:
        fail(f"{found} complete chains, expected {CHAINS}")
    if seen != flops:
        fail(f"{len(flops - seen)} scan flops are on no chain")


def check_layers(block, guides):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            if net.getSWires():
                fail(f"signal net {net.getName()} has special wires")
            continue
        levels = {box.getTechLayer().getRoutingLevel() for swire in net.getSWires() for box in swire.getWires()
                  if box.getTechLayer() is not None}
        if 8 not in levels or 9 not in levels:
            fail(f"supply {net.getName()} has no M8 and M9 mesh")
    if block.getMaxRoutingLayer() > TOP_SIGNAL_LAYER:
        fail(f"signal routing is allowed up to level {block.getMaxRoutingLayer()}")
    if guides:
        if not os.path.isfile(guides):
            fail(f"missing route guides {guides}")
            return
        high = set()
        with open(guides) as file:
            for line in file:
                fields = line.split()
                if len(fields) == 5 and re.match(r"M[89]$", fields[4]):
                    high.add(fields[4])
        if high:
            fail("global route used " + " ".join(sorted(high)) + " for signals")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb [GUIDES]")
    _, floorplan = load(sys.argv[1])
    check_utilisation(floorplan)
    _, placed = load(sys.argv[2])
    check_macros(placed)
    check_keepouts(placed)
    check_pins(placed)
    check_chains(placed)
    check_layers(placed, sys.argv[3] if len(sys.argv) > 3 else None)
    if failures:
        print(f"floorplan check: {len(failures)} failures")
        sys.exit(1)
    print("floorplan check: pass")


main()
