"""Picture of a metal-only ECO: the spare islands, the spares that a change list uses, and the routed wires of
the nets that it names."""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import Canvas, window  # noqa: E402

DOMAIN_COLOURS = {"clk_half": 0x1b7a3a, "clk_quarter": 0xd62728, "apb_pclk": 0x1f4e9c}


def listed_names(path):
    instances, nets = set(), set()
    for text in open(path):
        words = text.split("#")[0].split()
        if not words:
            continue
        if words[0] == "create_net":
            nets.add(words[1])
        elif words[0] in ("connect", "disconnect"):
            instances.add(words[1])
            nets.add(words[3])
    return instances, nets


def dump(odb_path, changes_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    instances, nets = listed_names(changes_path)
    data = {"design": block.getName(), "die": um(block.getDieArea()), "core": um(block.getCoreArea()),
            "macros": [], "islands": {}, "used": [], "wires": {}}
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().isBlock():
            label = re.search(r"(grid\d+_\d+|twiddle\d+)", name.replace("\\", ""))
            data["macros"].append({"name": label.group(1) if label else name, "box": um(inst.getBBox())})
            continue
        island = re.match(r"spare_(i\d+)_", name)
        if island:
            box = um(inst.getBBox())
            x0, y0, x1, y1 = data["islands"].get(island.group(1), box)
            data["islands"][island.group(1)] = [min(x0, box[0]), min(y0, box[1]), max(x1, box[2]), max(y1, box[3])]
        if name in instances:
            clock = inst.findITerm("CLK")
            data["used"].append({"name": name, "box": um(inst.getBBox()), "spare": island is not None,
                                 "clock": clock.getNet().getName() if clock is not None else ""})

    # routed segments of each listed net, by layer
    for name in sorted(nets):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"{odb_path}: net {name} of {changes_path} is missing or not routed")
        path_iterator = odb.dbWirePathItr()
        path_iterator.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        boxes = []
        while path_iterator.getNextPath(path):
            while path_iterator.getNextShape(shape):
                if not shape.shape.isVia():
                    boxes.append(um(shape.shape))
        data["wires"][name] = boxes
    json.dump(data, open(json_path, "w"))
    print(f"{len(data['used'])} listed cells, {len(data['wires'])} nets, "
          f"{sum(len(boxes) for boxes in data['wires'].values())} wire segments")


def domain(clock_net):
    return next((name for name in DOMAIN_COLOURS if name in clock_net), None)


def draw(json_path, png_path):
    import klayout.db
    import klayout.lay

    data = json.load(open(json_path))
    canvas = Canvas(klayout.db, klayout.lay)
    ink = canvas.layer(0x000000, hollow=True)
    macro = canvas.layer(0xd8dde6, 0x303030)
    island = canvas.layer(0xc0c0c0, 0x808080)
    wire = canvas.layer(0xff00ff, width=2)
    gate = canvas.layer(0x303030)
    registers = {name: canvas.layer(colour, width=2) for name, colour in DOMAIN_COLOURS.items()}
    base = canvas.layer(0xffffff, 0x000000, width=2)
    label = canvas.layer(0x000000, hollow=True)
    canvas.box(ink, *data["die"])
    canvas.box(ink, *data["core"])
    for entry in data["macros"]:
        canvas.box(macro, *entry["box"])
        x0, y0, x1, y1 = entry["box"]
        canvas.text(label, entry["name"], (x0 + x1) / 2, y0 + 0.6 * (y1 - y0), centred=True)

    # Islands and cells are a few microns wide, so each is drawn as a square of 3 um around its centre.
    def mark(layer, box, half):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        canvas.box(layer, x - half, y - half, x + half, y + half)

    for box in data["islands"].values():
        mark(island, box, 1.5)
    for boxes in data["wires"].values():
        for box in boxes:
            canvas.box(wire, *box)
    for entry in data["used"]:
        name = domain(entry["clock"])
        if not entry["spare"]:
            mark(base, entry["box"], 1.5)
        else:
            mark(registers[name] if name else gate, entry["box"], 1.2 if name else 0.6)

    # legend
    die_x0, die_y0, die_x1, die_y1 = data["die"]
    x = die_x1 + 0.03 * (die_x1 - die_x0)
    y = die_y1 - 4
    step = (die_y1 - die_y0) / 16
    rows = [(island, "spare island"), (gate, "spare gate")]
    rows += [(registers[name], f"register, {name}") for name in DOMAIN_COLOURS]
    rows += [(base, "base cell, pin rewired"), (wire, "wires of the list")]
    for layer, text in rows:
        canvas.box(layer, x, y - 1.5, x + 3, y + 1.5)
        canvas.text(label, text, x + 5, y)
        y -= step
    spares = sum(1 for entry in data["used"] if entry["spare"])
    canvas.text(label, f"{data['design']}: {spares} spares, {len(data['used']) - spares} base cell and "
                f"{len(data['wires'])} nets of the change list", die_x0, die_y1 + 6)
    canvas.save(png_path, window(data))


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "dump":
        dump(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "draw":
        draw(*sys.argv[2:])
    else:
        sys.exit("usage: eco_picture.py dump ODB CHANGES JSON | draw JSON PNG")


if __name__ == "__main__":
    main()
