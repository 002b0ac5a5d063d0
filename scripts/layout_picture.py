"""Placement and global-route congestion pictures of a placed or routed database."""

import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

UNITS = [
    "u_ifft30", "u_ifft15", "u_grid_bank30", "u_grid_bank15", "u_grid_fill30", "u_grid_fill15",
    "u_drain30", "u_drain15", "u_rotator30", "u_rotator15", "u_ingress_parser", "u_hb1", "u_hb2", "u_nco",
    "u_cordic", "u_serial_mac", "u_combiner", "u_apb_regs", "u_datapath_regs", "u_clock_reset", "u_symbol_timer",
    "spares",
]
OTHER = "other"
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LABEL_NET_PINS = 32

# The router settings of flow/grt.tcl, so that capacities and usage match the flow's global route.
ROUTE_SETUP = [
    "set_thread_count 4",
    "set_routing_layers -signal M2-M7 -clock M4-M7",
    "set_global_routing_layer_adjustment M2-M7 0.25",
    "set_global_routing_layer_adjustment M4 0.15",
    "set_global_routing_layer_adjustment M6 0.15",
]


def plain_name(name):
    return name.replace("\\", "")


def macro_label(name):
    found = re.search(r"(grid\d+_\d+|twiddle\d+)", plain_name(name))
    return found.group(1) if found else plain_name(name)


def box_um(box, dbu):
    return [round(box.xMin() / dbu, 3), round(box.yMin() / dbu, 3), round(box.xMax() / dbu, 3), round(box.yMax() / dbu, 3)]


# unit labels
# Synthesis flattened the design, and only registers and a few named cells keep their hierarchical names. Each
# other cell takes the unit of its nearest named cells through the netlist. Nets with more than LABEL_NET_PINS
# pins (clocks, resets, scan enable, wide selects) are not followed, since they would carry one unit everywhere.
def unit_labels(block):
    labels = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        name = plain_name(inst.getName())
        if name.startswith("spare_"):
            labels[inst.getName()] = "spares"
        elif "/" in name:
            top = name.split("/")[0]
            labels[inst.getName()] = top if top in UNITS else OTHER
    neighbours = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        iterms = net.getITerms()
        if len(iterms) > LABEL_NET_PINS:
            continue
        names = [iterm.getInst().getName() for iterm in iterms if not iterm.getInst().getMaster().isBlock()]
        for name in names:
            neighbours[name].extend(other for other in names if other != name)
    frontier = list(labels)
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in labels:
                    votes[other][labels[name]] += 1
        for name, counts in votes.items():
            labels[name] = counts.most_common(1)[0][0]
        frontier = list(votes)
    return labels


def placed_cells(block, labels):
    dbu = block.getDefUnits()
    rows = defaultdict(list)
    counts = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        unit = labels.get(inst.getName(), OTHER)
        counts[unit] += 1
        box = inst.getBBox()
        rows[(unit, box.yMin(), box.yMax())].append((box.xMin(), box.xMax()))

    # abutting cells of one unit in a row become one box
    cells = defaultdict(list)
    for (unit, y0, y1), spans in rows.items():
        spans.sort()
        start, end = spans[0]
        for x0, x1 in spans[1:] + [(None, None)]:
            if x0 is not None and x0 <= end:
                end = max(end, x1)
                continue
            cells[unit].append([round(start / dbu, 3), round(y0 / dbu, 3), round(end / dbu, 3), round(y1 / dbu, 3)])
            start, end = x0, x1
    return cells, counts


def pin_channels(block, macros):
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    channels = []
    for left, right in zip(macros, macros[1:]):
        # pins face each other only between a mirrored macro and an unmirrored one
        width = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
        if width < 4.0 or left.getOrient() != "MY" or right.getOrient() != "R0":
            continue
        top = min(left.getBBox().yMax(), right.getBBox().yMax())
        channels.append({
            "name": f"{macro_label(left.getName())} | {macro_label(right.getName())}",
            "box": [left.getBBox().xMax() / dbu, core.yMin() / dbu, right.getBBox().xMin() / dbu, top / dbu],
        })
    return channels


def guide_wires(guide_path, edges_x, edges_y, horizontal):
    """Wire count per layer and gcell: a guide spanning gcells a..b along its layer's direction crosses the edges
    a..b-1, and the router books each edge on the gcell before it."""
    column = {value: index for index, value in enumerate(edges_x)}
    row = {value: index for index, value in enumerate(edges_y)}
    wires = {name: defaultdict(int) for name in LAYERS}
    with open(guide_path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in wires:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            i0 = column.get(x0)
            j0 = row.get(y0)
            i1 = column.get(x1, len(edges_x) - 1)
            j1 = row.get(y1, len(edges_y) - 1)
            if i0 is None or j0 is None:
                sys.exit(f"guide {line.strip()} is off the gcell grid")
            counts = wires[fields[4]]
            if horizontal[fields[4]]:
                for i in range(i0, i1 - 1):
                    for j in range(j0, j1):
                        counts[(i, j)] += 1
            else:
                for j in range(j0, j1 - 1):
                    for i in range(i0, i1):
                        counts[(i, j)] += 1
    return wires


# gcell usage
# The gcell grid books blocked tracks as used: PDN straps, macro obstructions and the 25% derating all count. We
# take the free tracks from it and the wires from the same run's guides, so a gcell's usage is wires over
# (wires + free tracks), the router's own measure of its derated resource, and above 1 only on overflow.
def route_congestion(block, guide_path, channels):
    dbu = block.getDefUnits()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("global route left no gcell grid in the database")
    die = block.getDieArea()
    edges_x = list(grid.getGridX()) + [die.xMax()]
    edges_y = list(grid.getGridY()) + [die.yMax()]
    columns = len(edges_x) - 1
    rows = len(edges_y) - 1
    tech = block.getDb().getTech()
    horizontal = {name: tech.findLayer(name).getDirection() == "HORIZONTAL" for name in LAYERS}
    wires = guide_wires(guide_path, edges_x, edges_y, horizontal)
    wire_sum = [[0] * columns for _ in range(rows)]
    supply_sum = [[0] * columns for _ in range(rows)]
    layer_worst = {}
    per_gcell = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        counts = wires[name]
        top = (0.0, 0, 0)
        full = 0
        for i in range(columns):
            for j in range(rows):
                free = grid.getCapacity(layer, i, j) - grid.getUsage(layer, i, j)
                wire = counts.get((i, j), 0)
                supply = wire + free
                if supply <= 0 and wire == 0:
                    continue
                ratio = wire / supply if supply > 0 else math.inf
                per_gcell[(name, i, j)] = (wire, supply)
                wire_sum[j][i] += wire
                supply_sum[j][i] += supply
                full += ratio >= 1.0
                if ratio > top[0]:
                    top = (ratio, i, j)
        ratio, i, j = top
        layer_worst[name] = {
            "ratio": ratio,
            "at": [round((edges_x[i] + edges_x[i + 1]) / 2 / dbu, 2), round((edges_y[j] + edges_y[j + 1]) / 2 / dbu, 2)],
            "full": full,
            "wires": sum(counts.values()),
        }
    summed = [[round(wire_sum[j][i] / supply_sum[j][i], 3) if supply_sum[j][i] > 0 else 0.0
               for i in range(columns)] for j in range(rows)]

    # pin channels
    for channel in channels:
        x0, y0, x1, y1 = (value * dbu for value in channel["box"])
        inside = [(i, j) for i in range(columns) for j in range(rows)
                  if x0 <= (edges_x[i] + edges_x[i + 1]) / 2 < x1 and y0 <= (edges_y[j] + edges_y[j + 1]) / 2 < y1]
        channel["gcells"] = len(inside)
        channel["layers"] = {}
        channel_wires = 0
        channel_supply = 0
        for name in LAYERS:
            pairs = [per_gcell[(name, i, j)] for i, j in inside if (name, i, j) in per_gcell]
            used = sum(wire for wire, supply in pairs)
            available = sum(supply for wire, supply in pairs)
            peak = max((wire / supply if supply > 0 else math.inf for wire, supply in pairs), default=0.0)
            channel["layers"][name] = {"usage": used / available if available else 0.0, "worst": peak,
                                       "full": sum(wire >= supply for wire, supply in pairs)}
            channel_wires += used
            channel_supply += available
        channel["usage"] = channel_wires / channel_supply if channel_supply else 0.0
    return {
        "x": [round(value / dbu, 3) for value in edges_x],
        "y": [round(value / dbu, 3) for value in edges_y],
        "summed": summed,
        "layers": layer_worst,
    }


def report(data):
    print("global route, wires over derated tracks per gcell")
    print(f"  {'layer':6s}{'wire edges':>12s}{'worst':>8s}  {'at (um)':16s}{'gcells full':>12s}")
    for name in LAYERS:
        entry = data["congestion"]["layers"][name]
        place = f"({entry['at'][0]:.1f}, {entry['at'][1]:.1f})"
        print(f"  {name:6s}{entry['wires']:12d}{entry['ratio']:8.2f}  {place:16s}{entry['full']:12d}")
    print("pin channels, wires over derated tracks in the channel (worst gcell)")
    print("  " + f"{'channel':28s}" + "".join(f"{name:>14s}" for name in LAYERS) + f"{'all':>7s}")
    for channel in data["channels"]:
        width = channel["box"][2] - channel["box"][0]
        cells = "".join(f"{entry['usage']:7.2f} ({entry['worst']:4.2f})" for entry in channel["layers"].values())
        print(f"  {channel['name'] + f' ({width:.0f} um)':28s}{cells}{channel['usage']:7.2f}")
    print("gcells at their derated capacity in the pin channels")
    for channel in data["channels"]:
        full = " ".join(f"{name} {entry['full']}" for name, entry in channel["layers"].items())
        print(f"  {channel['name']:22s} {full}  (of {channel['gcells']} gcells)")


def dump(odb_path, json_path):
    import openroad

    if not os.path.isfile(odb_path):
        sys.exit("missing database " + odb_path)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"read_db {{{odb_path}}}")
    block = design.getBlock()
    dbu = block.getDefUnits()

    labels = unit_labels(block)
    cells, counts = placed_cells(block, labels)
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            pins.append({"name": bterm.getName(), "box": box_um(bpin.getBBox(), dbu)})
    channels = pin_channels(block, macros)

    # global route
    # The stage database is saved before the flow's global route, and read_guides fills no gcell usage, so we route
    # again with the flow's settings. Without Liberty and constraints the router reserves nothing for critical nets,
    # so its demand differs from the flow's run by about one percent.
    for command in ROUTE_SETUP:
        design.evalTclString(command)
    guide_path = os.path.splitext(json_path)[0] + ".guide"
    design.evalTclString("global_route -allow_congestion -congestion_iterations 20 -verbose")
    design.evalTclString(f"write_guides {{{guide_path}}}")
    congestion = route_congestion(block, guide_path, channels)

    data = {
        "design": os.path.basename(odb_path),
        "die": box_um(block.getDieArea(), dbu),
        "core": box_um(block.getCoreArea(), dbu),
        "units": UNITS + [OTHER],
        "counts": dict(counts),
        "cells": cells,
        "macros": [{"name": macro_label(inst.getName()), "box": box_um(inst.getBBox(), dbu)} for inst in macros],
        "pins": pins,
        "channels": channels,
        "congestion": congestion,
    }
    os.makedirs(os.path.dirname(os.path.abspath(json_path)), exist_ok=True)
    with open(json_path, "w") as file:
        json.dump(data, file, separators=(",", ":"))
    print("cells per unit: " + ", ".join(f"{unit} {counts[unit]}" for unit in UNITS + [OTHER]))


# pictures
WIDTH = 1200
HEIGHT = 700
UNIT_COLOURS = {
    "u_ifft30": 0x1f4e9c, "u_ifft15": 0x6f9be0,
    "u_grid_bank30": 0x1b7a3a, "u_grid_bank15": 0x7fcf8f,
    "u_grid_fill30": 0x8a5a00, "u_grid_fill15": 0xe0b050,
    "u_drain30": 0x7b2a8c, "u_drain15": 0xc58fd6,
    "u_rotator30": 0x0f7f7f, "u_rotator15": 0x70d0d0,
    "u_ingress_parser": 0xd62728, "u_hb1": 0xff7f0e, "u_hb2": 0xffbf7f, "u_nco": 0x8c564b,
    "u_cordic": 0xc49c94, "u_serial_mac": 0xe377c2, "u_combiner": 0xbcbd22, "u_apb_regs": 0x17becf,
    "u_datapath_regs": 0x9edae5, "u_clock_reset": 0x000000, "u_symbol_timer": 0xf0e442, "spares": 0xff00ff,
    OTHER: 0xb0b0b0,
}
# width of one character of the picture font in microns at this scale
LABEL_CHARACTER = 2.4
# usage over capacity, upper bin edges, the last one is overflow
HEAT_EDGES = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0, math.inf]
HEAT_COLOURS = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6, 0x61fc6c, 0xa4fc3b, 0xd1e834,
                0xf3c63a, 0xe4272b]


class Canvas:
    def __init__(self, klayout_db, klayout_lay):
        self.db = klayout_db
        self.lay = klayout_lay
        self.layout = klayout_db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, hollow, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(self.db.DBox(x0, y0, x1, y1))

    def text(self, layer, string, x, y, centred=False):
        text = self.db.DText(string, self.db.DTrans(self.db.DVector(x, y)))
        text.halign = 1 if centred else 0
        text.valign = 1
        self.top.shapes(layer).insert(text)

    def save(self, path, window):
        view = self.lay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.clear_layers()
        for index, fill, frame, hollow, width in self.styles:
            properties = self.lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        view.save_image_with_options(path, WIDTH, HEIGHT, 0, 0, 0, self.db.DBox(*window), False)


def window(data):
    x0, y0, x1, y1 = data["die"]
    left = x0 - 0.03 * (x1 - x0)
    right = x1 + 0.27 * (x1 - x0)
    height = (right - left) * HEIGHT / WIDTH
    bottom = (y0 + y1) / 2 - height / 2 - 0.04 * (y1 - y0)
    return left, bottom, right, bottom + height


def outline(canvas, data, frame_layer, backing_layer, label_layer, filled):
    die = data["die"]
    core = data["core"]
    canvas.box(frame_layer, *die)
    canvas.box(frame_layer, *core)
    # neighbouring labels sit at two heights, since a label is about as wide as a grid macro
    for index, macro in enumerate(data["macros"]):
        canvas.box(filled if filled is not None else frame_layer, *macro["box"])
        x0, y0, x1, y1 = macro["box"]
        x = (x0 + x1) / 2
        y = y0 + (y1 - y0) * (0.6 - 0.2 * (index % 2))
        half = len(macro["name"]) * LABEL_CHARACTER / 2 + 1.0
        canvas.box(backing_layer, x - half, y - 2.2, x + half, y + 2.2)
        canvas.text(label_layer, macro["name"], x, y, centred=True)


def legend_rows(data):
    x0, y0, x1, y1 = data["die"]
    step = (y1 - y0) / 24
    return x1 + 0.03 * (x1 - x0), y1 - step / 2, step


def draw_layout(data, path):
    import klayout.db
    import klayout.lay

    canvas = Canvas(klayout.db, klayout.lay)
    units = data["units"]
    layers = {unit: canvas.layer(UNIT_COLOURS[unit]) for unit in reversed(units)}
    ink = canvas.layer(0x000000, hollow=True)
    macro = canvas.layer(0xd8dde6, 0x303030)
    pin = canvas.layer(0xd00000)
    backing = canvas.layer(0xffffff, 0x303030)
    label = canvas.layer(0x000000, hollow=True)
    for unit in units:
        for box in data["cells"].get(unit, []):
            canvas.box(layers[unit], *box)
    outline(canvas, data, ink, backing, label, macro)

    # pins as ticks outside the die edge
    die_x0, die_y0, die_x1, die_y1 = data["die"]
    length = 0.012 * (die_y1 - die_y0)
    half = 0.3
    for entry in data["pins"]:
        x0, y0, x1, y1 = entry["box"]
        cx = (x0 + x1) / 2
        cy = (y0 + y1) / 2
        if y1 >= die_y1:
            canvas.box(pin, cx - half, die_y1, cx + half, die_y1 + length)
        elif y0 <= die_y0:
            canvas.box(pin, cx - half, die_y0 - length, cx + half, die_y0)
        elif x0 <= die_x0:
            canvas.box(pin, die_x0 - length, cy - half, die_x0, cy + half)
        else:
            canvas.box(pin, die_x1, cy - half, die_x1 + length, cy + half)

    # legend
    x, y, step = legend_rows(data)
    swatch = 0.6 * step
    for unit in units:
        canvas.box(layers[unit], x, y - swatch / 2, x + swatch, y + swatch / 2)
        canvas.text(ink, f"{unit} ({data['counts'].get(unit, 0)})", x + 1.6 * swatch, y)
        y -= step
    canvas.box(macro, x, y - swatch / 2, x + swatch, y + swatch / 2)
    canvas.text(ink, "SRAM macro", x + 1.6 * swatch, y)
    y -= step
    canvas.box(pin, x, y - swatch / 6, x + swatch, y + swatch / 6)
    canvas.text(ink, f"pin ({len(data['pins'])})", x + 1.6 * swatch, y)
    canvas.text(ink, f"{data['design']}: die {die_x1 - die_x0:.1f} x {die_y1 - die_y0:.1f} um, cells by unit",
                die_x0, die_y1 + 4 * length)
    canvas.save(path, window(data))


def draw_congestion(data, path):
    import klayout.db
    import klayout.lay

    canvas = Canvas(klayout.db, klayout.lay)
    bins = [canvas.layer(colour) for colour in HEAT_COLOURS]
    ink = canvas.layer(0x000000, hollow=True)
    channel_ink = canvas.layer(0xffffff, hollow=True, width=2)
    backing = canvas.layer(0xffffff, 0x303030)
    label = canvas.layer(0x000000, hollow=True)
    grid = data["congestion"]
    edges_x = grid["x"]
    edges_y = grid["y"]

    # gcells of one bin in a row become one box
    for j, row in enumerate(grid["summed"]):
        start = 0
        for i in range(1, len(row) + 1):
            if i < len(row) and heat_bin(row[i]) == heat_bin(row[start]):
                continue
            canvas.box(bins[heat_bin(row[start])], edges_x[start], edges_y[j], edges_x[i], edges_y[j + 1])
            start = i
    outline(canvas, data, ink, backing, label, None)
    for channel in data["channels"]:
        canvas.box(channel_ink, *channel["box"])

    # legend
    x, y, step = legend_rows(data)
    swatch = 0.6 * step
    lower = 0.0
    for layer, upper in zip(bins, HEAT_EDGES):
        label = f"{lower:.1f} - {upper:.1f}" if upper != math.inf else f"over {lower:.1f} (overflow)"
        canvas.box(layer, x, y - swatch / 2, x + swatch, y + swatch / 2)
        canvas.text(ink, label, x + 1.6 * swatch, y)
        lower = upper
        y -= step
    canvas.box(bins[0], x, y - swatch / 2, x + swatch, y + swatch / 2)
    canvas.box(channel_ink, x, y - swatch / 2, x + swatch, y + swatch / 2)
    canvas.text(ink, "pin channel", x + 1.6 * swatch, y)
    y -= 1.5 * step
    canvas.text(ink, "pin channel usage", x, y)
    for channel in data["channels"]:
        y -= step
        canvas.text(ink, f"{channel['name']}  {channel['usage']:.2f}", x, y)
    die_x0, die_y0, die_x1, die_y1 = data["die"]
    pitch = edges_x[1] - edges_x[0]
    canvas.text(ink, f"{data['design']}: global route, wires over derated tracks per {pitch:.2f} um gcell, "
                "summed over M2-M7", die_x0, die_y1 + 0.05 * (die_y1 - die_y0))
    canvas.save(path, window(data))


def heat_bin(ratio):
    for index, upper in enumerate(HEAT_EDGES):
        if ratio <= upper:
            return index
    return len(HEAT_EDGES) - 1


def draw(json_path, layout_png, congestion_png):
    if not os.path.isfile(json_path):
        sys.exit("missing picture data " + json_path)
    with open(json_path) as file:
        data = json.load(file)
    draw_layout(data, layout_png)
    draw_congestion(data, congestion_png)
    report(data)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "draw":
        draw(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit("usage: openroad -python layout_picture.py dump DESIGN.odb DATA.json\n"
                 "       python3 layout_picture.py draw DATA.json LAYOUT.png CONGESTION.png")


if __name__ == "__main__":
    main()
