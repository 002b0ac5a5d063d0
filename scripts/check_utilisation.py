"""Core utilization of a placed or routed database against the plan's starting utilization.

Run with openroad -python. Seen to fail with CORE_UTILISATION=0.50 on build/flow/place.odb (55.8%).
"""

import os
import sys

import odb

TOLERANCE = float(os.environ.get("UTILISATION_TOLERANCE", "0.02"))
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        print("UTILISATION FAIL: usage check_utilisation.py DATABASE (missing database)")
        sys.exit(1)
    target = float(os.environ.get("CORE_UTILISATION", "0.54"))
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()

    # Tap, filler and decap cells carry no logic, so they are counted apart.
    cells = 0
    cell_area = 0
    spares = 0
    spare_area = 0
    macro_area = 0
    physical_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif master.getName().startswith(PHYSICAL_ONLY) or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            physical_area += area
        elif inst.getName().startswith("spare_"):
            spares += 1
            spare_area += area
        else:
            cells += 1
            cell_area += area
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    utilisation = (cell_area + macro_area) / core_area
    square = dbu * dbu
    print(f"{sys.argv[1]}: {cells} functional cells of {cell_area / square:.0f} um2, {spares} spare cells of "
          f"{spare_area / square:.1f} um2, macros {macro_area / square:.0f} um2, core {core_area / square:.0f} um2, "
          f"tap, filler and decap cells {physical_area / square:.0f} um2")
    print(f"utilization with the spares {100 * (cell_area + spare_area + macro_area) / core_area:.2f}%, "
          f"without them {100 * utilisation:.2f}%")
    verdict = "PASS" if abs(utilisation - target) <= TOLERANCE else "FAIL"
    print(f"UTILISATION {verdict}: {100 * utilisation:.1f}% of the core in functional cells and macros "
          f"(target {100 * target:.0f}%, within {100 * TOLERANCE:.0f} points)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
