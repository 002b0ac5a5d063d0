"""Writes copies of a database with spares, each with one spare fault, for the spare check to fail on.

Run with openroad -python.
"""

import argparse
import os
import sys

import odb

CASES = ("missing_spare", "floating_input", "connected_output")


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def find(block, name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"no instance {name}")
    return inst


def nearest_register_input(block, inst):
    """Net on the D pin of the functional register nearest to an instance."""
    x, y = inst.getLocation()
    best = None
    for other in block.getInsts():
        master = other.getMaster()
        if not master.isSequential() or master.isBlock() or other.getName().startswith("spare_"):
            continue
        data = other.findITerm("D")
        if data is None or data.getNet() is None:
            continue
        ox, oy = other.getLocation()
        distance = abs(ox - x) + abs(oy - y)
        if best is None or distance < best[0]:
            best = (distance, data.getNet(), other.getName())
    if best is None:
        sys.exit("no functional register with a D pin")
    return best[1], best[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("folder")
    parser.add_argument("--island", default="i10")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    island = arguments.island

    for case in CASES:
        db, block = read_block(arguments.database)

        # The database refuses to edit a dont_touch instance or net (ODB-0362, ODB-0372), so the island's tie
        # net and the edited spare lose the flag for the edit and get it back, leaving the one fault of the case.
        # A second inverter stays in the island, so no register loses its nearest inverter.
        tie = block.findNet(f"spare_{island}_tie0")
        if tie is None:
            sys.exit(f"no net spare_{island}_tie0")
        tie.setDoNotTouch(False)
        if case == "missing_spare":
            inst = find(block, f"spare_{island}_inv_1")
            inst.setDoNotTouch(False)
            odb.dbInst.destroy(inst)
            change = f"spare_{island}_inv_1 removed"

        elif case == "floating_input":
            inst = find(block, f"spare_{island}_nand2_0")
            inst.setDoNotTouch(False)
            inst.findITerm("B").disconnect()
            inst.setDoNotTouch(True)
            change = f"spare_{island}_nand2_0/B disconnected from spare_{island}_tie0"

        else:
            inst = find(block, f"spare_{island}_inv_0")
            net, register = nearest_register_input(block, inst)
            inst.setDoNotTouch(False)
            inst.findITerm("Y").connect(net)
            inst.setDoNotTouch(True)
            change = f"spare_{island}_inv_0/Y connected to {net.getName()}, the D net of {register}"
        tie.setDoNotTouch(True)

        path = os.path.join(arguments.folder, case + ".odb")
        odb.write_db(db, path)
        print(f"{path}: {change}")


if __name__ == "__main__":
    main()
