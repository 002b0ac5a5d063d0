"""Clock-tree picture of a database: tree cells and their sinks, coloured by the clock they carry."""

import json
import os
import sys
from collections import Counter

CLOCKS = ["clk_fast", "clk_half", "clk_quarter", "clk_apb"]
ROOT_PORTS = {"clk_fast": "clk_fast", "apb_pclk": "clk_apb"}
BYPASS_MUXES = {
    "u_clock_reset/u_half_mux/u_mux": "clk_half",
    "u_clock_reset/u_quarter_mux/u_mux": "clk_quarter",
}
# The mux takes the fast clock on A1 and the divider register, through single-input cells, on B1.
DIVIDER_INPUT = "B1"
TREE_PREFIXES = ("clkbuf_", "clkload", "delaybuf_", "clkinv")
KINDS = ["buffer", "gate", "divider"]


def plain_name(name):
    return name.replace("\\", "")


def stop(message):
    print("CLOCK PICTURE FAIL: " + message, file=sys.stderr)
    sys.exit(1)


def signal_terms(inst, input_side):
    terms = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if (iterm.isInputSignal() if input_side else iterm.isOutputSignal()):
            terms.append(iterm)
    return terms


def single_stage(inst):
    """A buffer or inverter: no macro, one signal input and one signal output, no clock pin."""
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith("ICG"):
        return False
    inputs = signal_terms(inst, True)
    return len(inputs) == 1 and len(signal_terms(inst, False)) == 1 and inputs[0].getMTerm().getName() != "CLK"


def centre(box, dbu):
    return [round((box.xMin() + box.xMax()) / 2 / dbu, 3), round((box.yMin() + box.yMax()) / 2 / dbu, 3)]


def box_um(box, dbu):
    return [round(box.xMin() / dbu, 3), round(box.yMin() / dbu, 3), round(box.xMax() / dbu, 3), round(box.yMax() / dbu, 3)]


def divider_chains(block):
    """Cells from each divider register to its bypass mux, keyed by instance name, with the divided clock."""
    chains = {}
    for mux_name, clock in BYPASS_MUXES.items():
        mux = block.findInst(mux_name.replace("/", "\\/")) or block.findInst(mux_name)
        if mux is None:
            stop(f"bypass mux {mux_name} of {clock} not found")
        chains[mux.getName()] = clock
        iterm = mux.findITerm(DIVIDER_INPUT)
        net = iterm.getNet() if iterm else None
        while True:
            driver = net.getFirstOutput() if net else None
            if driver is None:
                stop(f"{clock}: no divider register drives {mux_name}/{DIVIDER_INPUT}")
            inst = driver.getInst()
            chains[inst.getName()] = clock
            if inst.findITerm("CLK") is not None:
                break
            if not single_stage(inst):
                stop(f"{clock}: {plain_name(inst.getName())} between the divider and its mux is not a buffer or inverter")
            net = signal_terms(inst, True)[0].getNet()
    return chains


def trace(block, chains):
    """Walk every clock from its port down to the register and memory clock pins."""
    dbu = block.getDefUnits()
    cells = {}
    links = []
    sinks = []
    pending = []
    for port, clock in ROOT_PORTS.items():
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            stop(f"clock port {port} not found or not connected")
        bpin = bterm.getBPins()[0] if bterm.getBPins() else None
        pending.append((bterm.getNet(), clock, centre(bpin.getBBox(), dbu) if bpin else None))
    visited = set()

    while pending:
        net, clock, driver = pending.pop()
        if net.getName() in visited:
            stop(f"net {plain_name(net.getName())} is reached twice in the clock network")
        visited.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getName()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster()
            where = centre(iterm.getBBox(), dbu)
            kind = None
            carried = clock
            if name in chains:
                kind = "divider"
                carried = chains[name]
                if pin == DIVIDER_INPUT:
                    stop(f"clock {clock} enters {plain_name(name)}/{pin}, the divider input of a bypass mux")
            elif master.isBlock() or (pin == "CLK" and not master.getName().startswith("ICG")):
                sinks.append({"clock": clock, "at": where, "driver": driver, "macro": master.isBlock()})
                continue
            elif master.getName().startswith("ICG") and pin == "CLK":
                kind = "gate"
            elif single_stage(inst):
                kind = "buffer"
            else:
                stop(f"clock {clock} reaches {plain_name(name)}/{pin} ({master.getName()}), "
                     "which is neither a tree cell nor a clock pin")
            if driver is not None:
                links.append({"clock": clock, "from": driver, "to": where})
            entry = cells.setdefault(name, {"name": plain_name(name), "kind": kind, "clock": carried,
                                            "at": centre(inst.getBBox(), dbu), "master": master.getName()})
            if entry["clock"] != carried:
                stop(f"{plain_name(name)} carries both {entry['clock']} and {carried}")

            # A divider register is clocked by clk_fast, and only its own chain carries the divided clock.
            if kind == "divider" and inst.findITerm("CLK") is not None:
                continue
            for output in signal_terms(inst, False):
                if output.getNet() is not None:
                    pending.append((output.getNet(), carried, entry["at"]))

    # chains from the divider registers to the muxes
    for name, clock in chains.items():
        inst = block.findInst(name)
        if name not in cells:
            if inst.findITerm("CLK") is not None or inst.findITerm(DIVIDER_INPUT) is not None:
                stop(f"{plain_name(name)} of {clock} is not reached from a clock port")
            cells[name] = {"name": plain_name(name), "kind": "divider", "clock": clock,
                           "at": centre(inst.getBBox(), dbu), "master": inst.getMaster().getName()}
        for output in signal_terms(inst, False):
            for load in output.getNet().getITerms() if output.getNet() else []:
                if load.isInputSignal() and load.getInst().getName() in chains:
                    links.append({"clock": clock, "from": cells[name]["at"], "to": centre(load.getBBox(), dbu)})
    return cells, links, sinks, visited


def dump(odb_path, json_path):
    import openroad

    if not os.path.isfile(odb_path):
        stop("missing database " + odb_path)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"read_db {{{odb_path}}}")
    block = design.getBlock()
    dbu = block.getDefUnits()

    builder = [inst for inst in block.getInsts() if inst.getName().startswith(TREE_PREFIXES)]
    if not builder:
        stop(f"no clock tree in {odb_path}: no cell named {', '.join(prefix + '*' for prefix in TREE_PREFIXES)}")
    chains = divider_chains(block)
    cells, links, sinks, visited = trace(block, chains)

    # Every cell the tree builder named, every clock gate and every net marked as a clock must have been reached
    # from a port, or its clock is unknown. Spare clock gates are tied off and left out by name.
    spares = 0
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_"):
            spares += inst.getMaster().getName().startswith("ICG")
        elif (name.startswith(TREE_PREFIXES) or inst.getMaster().getName().startswith("ICG")) and name not in cells:
            stop(f"tree cell {plain_name(name)} ({inst.getMaster().getName()}) is not reached from a clock port")
    for net in block.getNets():
        if net.getSigType() == "CLOCK" and net.getName() not in visited:
            stop(f"clock net {plain_name(net.getName())} is not reached from a clock port")
    print(f"{spares} spare clock gates left out")
    counts = Counter(cell["clock"] for cell in cells.values())
    for clock in CLOCKS:
        if counts[clock] == 0:
            stop(f"no tree cell carries {clock}")

    ports = []
    for port, clock in ROOT_PORTS.items():
        for bpin in block.findBTerm(port).getBPins():
            ports.append({"name": port, "clock": clock, "box": box_um(bpin.getBBox(), dbu)})
    macros = [{"name": plain_name(inst.getName()), "box": box_um(inst.getBBox(), dbu)}
              for inst in block.getInsts() if inst.getMaster().isBlock()]

    data = {
        "design": os.path.basename(odb_path),
        "die": box_um(block.getDieArea(), dbu),
        "core": box_um(block.getCoreArea(), dbu),
        "macros": macros,
        "ports": ports,
        "cells": sorted(cells.values(), key=lambda cell: cell["name"]),
        "links": links,
        "sinks": sinks,
    }
    os.makedirs(os.path.dirname(os.path.abspath(json_path)), exist_ok=True)
    with open(json_path, "w") as file:
        json.dump(data, file, separators=(",", ":"))
    report(data)


def tally(data):
    table = {clock: Counter() for clock in CLOCKS}
    for cell in data["cells"]:
        table[cell["clock"]][cell["kind"]] += 1
    for sink in data["sinks"]:
        table[sink["clock"]]["macro" if sink["macro"] else "register"] += 1
    return table


def report(data):
    table = tally(data)
    columns = KINDS + ["register", "macro"]
    print(f"{data['design']}: clock tree cells and sinks per clock")
    print(f"  {'clock':12s}" + "".join(f"{column:>10s}" for column in columns))
    for clock in CLOCKS:
        print(f"  {clock:12s}" + "".join(f"{table[clock][column]:10d}" for column in columns))


# pictures
WIDTH = 1600
HEIGHT = 760
CLOCK_COLOURS = {"clk_fast": 0x1f5fd0, "clk_half": 0x1e9e3a, "clk_quarter": 0xe07000, "clk_apb": 0xc0289c}
# marker half-widths in microns
MARKER = {"buffer": 0.7, "gate": 1.3, "divider": 2.2}
SINK_DOT = 0.3


def tint(colour, share, base=255):
    """Mix a colour with white (or with black for base 0), share being the part of the base."""
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(value + (base - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def centre_of(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def diamond(klayout_db, x, y, half):
    points = [klayout_db.DPoint(x - half, y), klayout_db.DPoint(x, y + half),
              klayout_db.DPoint(x + half, y), klayout_db.DPoint(x, y - half)]
    return klayout_db.DPolygon(points)


def draw(json_path, png_path):
    if not os.path.isfile(json_path):
        stop("missing picture data " + json_path)
    with open(json_path) as file:
        data = json.load(file)
    if not data["cells"]:
        stop(f"no clock tree cells in {json_path}")

    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("PICTURE")
    styles = []

    def layer(fill, frame=None, hollow=False, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, fill if frame is None else frame, hollow, width))
        return index

    # Layers drawn later lie on top, so sinks go first, then the wires, then the tree cells.
    frame = layer(0x000000, hollow=True)
    macro = layer(0xd0d0d0, 0x808080)
    sink_wire = {clock: layer(tint(CLOCK_COLOURS[clock], 0.6)) for clock in CLOCKS}
    sink_dot = {clock: layer(tint(CLOCK_COLOURS[clock], 0.45)) for clock in CLOCKS}
    tree_wire = {clock: layer(CLOCK_COLOURS[clock]) for clock in CLOCKS}
    marker = {clock: layer(CLOCK_COLOURS[clock], tint(CLOCK_COLOURS[clock], 0.5, 0)) for clock in CLOCKS}
    gate = {clock: layer(CLOCK_COLOURS[clock], 0x000000) for clock in CLOCKS}
    divider = {clock: layer(CLOCK_COLOURS[clock], 0x000000, width=2) for clock in CLOCKS}
    port = layer(0xff0000, 0x000000, width=2)
    ink = layer(0x000000, hollow=True)

    def shape(index, item):
        top.shapes(index).insert(item)

    def text(string, x, y):
        item = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
        item.valign = 1
        shape(ink, item)

    # outline and macros
    die = data["die"]
    shape(frame, kdb.DBox(*die))
    shape(frame, kdb.DBox(*data["core"]))
    for entry in data["macros"]:
        shape(macro, kdb.DBox(*entry["box"]))

    # sinks
    for sink in data["sinks"]:
        x, y = sink["at"]
        if sink["driver"] is not None:
            shape(sink_wire[sink["clock"]], kdb.DEdge(*sink["driver"], x, y))
        shape(sink_dot[sink["clock"]], kdb.DBox(x - SINK_DOT, y - SINK_DOT, x + SINK_DOT, y + SINK_DOT))

    # tree
    for link in data["links"]:
        shape(tree_wire[link["clock"]], kdb.DEdge(*link["from"], *link["to"]))
    for cell in sorted(data["cells"], key=lambda cell: KINDS.index(cell["kind"])):
        x, y = cell["at"]
        half = MARKER[cell["kind"]]
        if cell["kind"] == "gate":
            shape(gate[cell["clock"]], diamond(kdb, x, y, half))
        elif cell["kind"] == "divider":
            shape(divider[cell["clock"]], kdb.DBox(x - half, y - half, x + half, y + half))
        else:
            shape(marker[cell["clock"]], kdb.DBox(x - half, y - half, x + half, y + half))

    # clock ports
    for entry in data["ports"]:
        x, y = centre_of(entry["box"])
        outward = 1 if y > (die[1] + die[3]) / 2 else -1
        tip = die[3] if outward > 0 else die[1]
        points = [kdb.DPoint(x - 2.5, tip + outward * 5.0), kdb.DPoint(x + 2.5, tip + outward * 5.0),
                  kdb.DPoint(x, tip)]
        shape(port, kdb.DPolygon(points))
        label = entry["name"] if entry["name"] == entry["clock"] else f"{entry['name']} ({entry['clock']})"
        text("port " + label, x + 3.5, tip + outward * 3.0)

    # legend
    table = tally(data)
    x0, y0, x1, y1 = die
    x = x1 + 0.03 * (x1 - x0)
    step = (y1 - y0) / 20
    y = y1 - step / 2
    text("clock: tree cells / clock pins", x, y)
    y -= step
    for clock in CLOCKS:
        cells = sum(table[clock][kind] for kind in KINDS)
        sinks = table[clock]["register"] + table[clock]["macro"]
        shape(marker[clock], kdb.DBox(x, y - 1.5, x + 3.0, y + 1.5))
        text(f"{clock}  {cells} / {sinks}", x + 5.0, y)
        y -= step
    y -= step / 2
    shapes = [("buffer", "buffer or inverter"), ("gate", "clock gate"), ("divider", "divider or bypass mux")]
    for kind, label in shapes:
        half = MARKER[kind]
        if kind == "gate":
            shape(gate["clk_fast"], diamond(kdb, x + 1.5, y, half))
        elif kind == "divider":
            shape(divider["clk_fast"], kdb.DBox(x + 1.5 - half, y - half, x + 1.5 + half, y + half))
        else:
            shape(marker["clk_fast"], kdb.DBox(x + 1.5 - half, y - half, x + 1.5 + half, y + half))
        count = sum(table[clock][kind] for clock in CLOCKS)
        text(f"{label} ({count})", x + 5.0, y)
        y -= step
    shape(sink_dot["clk_fast"], kdb.DBox(x + 1.5 - 0.6, y - 0.6, x + 1.5 + 0.6, y + 0.6))
    registers = sum(table[clock]["register"] for clock in CLOCKS)
    macros = sum(table[clock]["macro"] for clock in CLOCKS)
    text(f"clock pin ({registers} registers,", x + 5.0, y)
    y -= 0.7 * step
    text(f"{macros} SRAMs)", x + 5.0, y)
    y -= step
    shape(macro, kdb.DBox(x, y - 1.5, x + 3.0, y + 1.5))
    text("SRAM macro", x + 5.0, y)
    y -= step
    shape(port, kdb.DPolygon([kdb.DPoint(x, y + 1.5), kdb.DPoint(x + 3.0, y + 1.5), kdb.DPoint(x + 1.5, y - 1.5)]))
    text("clock port", x + 5.0, y)
    text(f"{data['design']}: die {x1 - x0:.1f} x {y1 - y0:.1f} um, clock tree by clock, "
         "lines from each tree cell to its loads", x0, y1 + 0.09 * (y1 - y0))

    # render
    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.clear_layers()
    for index, fill, outline, hollow, width in styles:
        properties = klay.LayerPropertiesNode()
        info = layout.get_info(index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = outline
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    left = x0 - 0.02 * (x1 - x0)
    right = x1 + 0.31 * (x1 - x0)
    height = (right - left) * HEIGHT / WIDTH
    bottom = (y0 + y1) / 2 - height / 2 + 0.02 * (y1 - y0)
    os.makedirs(os.path.dirname(os.path.abspath(png_path)), exist_ok=True)
    view.save_image_with_options(png_path, WIDTH, HEIGHT, 0, 0, 0, kdb.DBox(left, bottom, right, bottom + height), False)
    report(data)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "draw":
        draw(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: openroad -python clock_tree_picture.py dump DESIGN.odb DATA.json\n"
                 "       python3 clock_tree_picture.py draw DATA.json PICTURE.png")


main()
