"""Share of SLVT standard cells in a database, against the limit of 28% of cells.

Run with openroad -python. Seen to fail with SLVT_LIMIT=0.001 on build/flow/place.odb.
"""

import os
import sys

import odb

LIMIT = float(os.environ.get("SLVT_LIMIT", "0.28"))
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")
SUFFIXES = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        print("SLVT FAIL: usage check_slvt.py DATABASE (missing database)")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()

    counts = {}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(PHYSICAL_ONLY):
            continue
        flavour = next((vt for suffix, vt in SUFFIXES.items() if name.endswith(suffix)), None)
        if flavour is None:
            unknown.append(name)
            continue
        counts[flavour] = counts.get(flavour, 0) + 1
    if unknown:
        print(f"SLVT FAIL: {len(unknown)} cells of no known threshold voltage, for example {unknown[0]}")
        sys.exit(1)
    total = sum(counts.values())
    if total == 0:
        print("SLVT FAIL: no standard cells in " + sys.argv[1])
        sys.exit(1)
    share = counts.get("SLVT", 0) / total
    print(", ".join(f"{vt} {count}" for vt, count in sorted(counts.items())) + f" of {total} cells")
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"SLVT {verdict}: {100 * share:.1f}% of cells are SLVT (limit {100 * LIMIT:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
