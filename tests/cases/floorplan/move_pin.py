"""Writes a copy of a placed database with one clock-channel pin moved east of the channel.

Run with openroad -python: move_pin.py PLACED.odb COPY.odb [PIN] [SHIFT_UM]. The pin keeps its layer, width and
edge. SHIFT_UM is how far its shapes move east, measured from the channel's east side.
"""

import sys

import odb


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: move_pin.py PLACED.odb COPY.odb [PIN] [SHIFT_UM]")
    pin_name = sys.argv[3] if len(sys.argv) > 3 else "rst_n"
    shift_um = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0

    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    units = block.getDefUnits()

    # channel between the fourth and fifth macros from the west
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    channel_east = macros[4].getBBox().xMin()

    bterm = block.findBTerm(pin_name)
    if bterm is None or not bterm.getBPins():
        sys.exit(f"no placed pin {pin_name}")

    # move every shape so that its west side lies SHIFT_UM east of the channel
    for bpin in bterm.getBPins():
        shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
        west = min(shape[1] for shape in shapes)
        offset = channel_east + int(shift_um * units) - west
        placement = bpin.getPlacementStatus()
        odb.dbBPin_destroy(bpin)
        moved = odb.dbBPin_create(bterm)
        for layer, x0, y0, x1, y1 in shapes:
            odb.dbBox_create(moved, layer, x0 + offset, y0, x1 + offset, y1)
        moved.setPlacementStatus(placement)
        print(f"moved {pin_name} from x = {west / units:.3f} to {(west + offset) / units:.3f} um, "
              f"channel ends at {channel_east / units:.3f} um")

    odb.write_db(db, sys.argv[2])


main()
