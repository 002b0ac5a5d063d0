"""Writes copies of a database with a change list played on its spares, for the spare check's used-spare rules.

Run with openroad -python.
"""

import argparse
import os
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "scripts"))
import check_spares  # noqa: E402

# copy, change list, spare moved after the list
CASES = (
    ("register_used", "register_used.txt", None),
    ("scan_enable_off_tie", "scan_enable_off_tie.txt", None),
    ("used_spare_moved", "register_used.txt", "spare_i40_sdfh_0"),
)


def play(block, changes):
    """Makes the edits of a change list without routing, as the ECO stage makes them."""
    released = []
    for number, words in changes:
        if words[0] == "create_net":
            odb.dbNet.create(block, words[1])
            continue
        verb, name, pin, net_name = words
        inst = block.findInst(name)
        net = block.findNet(net_name)
        if inst is None or net is None or inst.findITerm(pin) is None:
            sys.exit(f"line {number}: no {name}/{pin} or no net {net_name}")

        # The ECO stage releases dont_touch on the spares and tie nets it edits, and only on them.
        for item in (inst, net):
            if item.isDoNotTouch():
                if not item.getName().startswith("spare_"):
                    sys.exit(f"line {number}: {item.getName()} is dont_touch and not a spare")
                item.setDoNotTouch(False)
                released.append(item)
        if verb == "connect":
            inst.findITerm(pin).connect(net)
        else:
            inst.findITerm(pin).disconnect()
    for item in released:
        item.setDoNotTouch(True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    for case, changes_file, moved in CASES:
        db = odb.dbDatabase.create()
        odb.read_db(db, arguments.database)
        block = db.getChip().getBlock()
        play(block, check_spares.read_changes(os.path.join(HERE, changes_file)))
        change = f"{changes_file} played"

        # A FIRM instance refuses a new origin (ODB-0359), so the spare is FIRM again after the move.
        if moved:
            inst = block.findInst(moved)
            site_width = block.getRows()[0].getSite().getWidth()
            x, y = inst.getLocation()
            inst.setPlacementStatus("PLACED")
            inst.setLocation(x + site_width, y)
            inst.setPlacementStatus("FIRM")
            change += f", {moved} moved one site east"

        path = os.path.join(arguments.folder, case + ".odb")
        odb.write_db(db, path)
        print(f"{path}: {change}")


if __name__ == "__main__":
    main()
