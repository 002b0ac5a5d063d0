"""Cell histogram of a database by function, the spare islands' mix read from it.

Run with openroad -python: cell_histogram.py DATABASE [OUTPUT.rst]
"""

import re
import sys

import odb

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")
GROUPS = [
    ("scan flop", r"^SDF"),
    ("flop", r"^(DFF|DHL|DLL|ASYNC)"),
    ("clock gate", r"^ICG"),
    ("NAND", r"^NAND\d"),
    ("NOR", r"^NOR\d"),
    ("AND", r"^AND\d"),
    ("OR", r"^OR\d"),
    ("XOR", r"^XOR\d"),
    ("XNOR", r"^XNOR\d"),
    ("AO", r"^AO\d"),
    ("AOI", r"^AOI\d"),
    ("OA", r"^OA\d"),
    ("OAI", r"^OAI\d"),
    ("inverter", r"^INV"),
    ("buffer", r"^(BUF|HB)"),
    ("tie", r"^TIE"),
    ("other", r"."),
]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: cell_histogram.py DATABASE [OUTPUT.rst]")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()

    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_ONLY) or inst.getName().startswith("spare_"):
            continue
        masters[master.getName()] = masters.get(master.getName(), 0) + 1
    total = sum(masters.values())

    groups = {}
    for name, count in masters.items():
        base = name.split("_ASAP7")[0]
        for group, pattern in GROUPS:
            if re.match(pattern, base):
                groups.setdefault(group, []).append((count, name))
                break

    lines = [".. csv-table::", "   :header: Function, Cells, Share (%), Commonest cells", ""]
    for group, _ in GROUPS:
        if group not in groups:
            continue
        entries = sorted(groups[group], reverse=True)
        count = sum(entry[0] for entry in entries)
        commonest = " ".join(f"{name} ({number})" for number, name in entries[:3])
        lines.append(f"   {group}, {count}, {100.0 * count / total:.1f}, {commonest}")
    lines.append("")
    lines.append(f"{total} standard cells, tap and filler cells and spares left out.")
    text = "\n".join(lines) + "\n"
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as handle:
            handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
