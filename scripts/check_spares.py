"""Spares of a database against the spare stage's and an ECO's change list, and every register's distance to them.

Run with openroad -python.
"""

import argparse
import os
import re
import subprocess
import sys

import numpy
import odb

KINDS = {
    "sdfh": ("SDFHx1_ASAP7_75t_L", 2),
    "dffhqn": ("DFFHQNx1_ASAP7_75t_L", 1),
    "icg": ("ICGx2_ASAP7_75t_SL", 1),
    "nand2": ("NAND2x1_ASAP7_75t_L", 1),
    "nor2": ("NOR2x1_ASAP7_75t_L", 1),
    "and2": ("AND2x2_ASAP7_75t_L", 1),
    "or2": ("OR2x2_ASAP7_75t_L", 1),
    "xor2": ("XOR2x2_ASAP7_75t_L", 1),
    "ao21": ("AO21x1_ASAP7_75t_L", 1),
    "aoi21": ("AOI21x1_ASAP7_75t_L", 1),
    "oai21": ("OAI21x1_ASAP7_75t_L", 1),
    "inv": ("INVx2_ASAP7_75t_L", 2),
    "buf": ("BUFx6f_ASAP7_75t_L", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", 1),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1),
}
REGISTER_KINDS = ("sdfh", "dffhqn")
SCAN_PINS = ("SI", "SE", "D", "QN")
IDLE_SCAN_PINS = ("SE", "SI")
CHANGE_WORDS = {"create_net": 2, "connect": 4, "disconnect": 4}
SPARE_NAME = re.compile(r"spare_(i\d+)_([a-z0-9]+)_(\d+)")
SHOWN = 10


def fail(message):
    print("SPARES FAIL: " + message)
    sys.exit(1)


def read_block(path):
    if not path or not os.path.isfile(path):
        fail(f"no database {path}")

    # The reader aborts the whole process on a damaged file, so another OpenROAD process reads it first.
    probe = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--probe", path],
                           stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if probe.returncode:
        fail(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    return chip.getBlock()


def signal_terms(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            yield iterm


def spares_of(block, path, faults):
    """Spare instances by name, each with its island and kind."""
    spares = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) not in KINDS:
            faults.append(("unknown spare", f"{name} in {path} is no island's spare"))
            continue
        spares[name] = (inst, match.group(1), match.group(2))
    if not spares:
        fail(f"no spares in {path}")
    return spares


def micron(value, dbu):
    return value / dbu


def net_name(iterm):
    net = iterm.getNet()
    return net.getName() if net is not None else None


def read_changes(path):
    """Lines of a metal-only change list, as (line number, words)."""
    if not path or not os.path.isfile(path):
        fail(f"no change list {path}")
    changes = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            if CHANGE_WORDS.get(words[0]) != len(words):
                fail(f"{path} line {number} is no change of a metal-only list: {text.strip()}")
            changes.append((number, words))
    if not changes:
        fail(f"no changes in {path}")
    return changes


def play_changes(changes, reference_spares, faults):
    """Nets that the list leaves on the spare pins it names, played from the reference's connections."""
    pins = {}
    for number, words in changes:
        if words[0] == "create_net" or not words[1].startswith("spare_"):
            continue
        verb, name, pin, net = words
        if name not in reference_spares:
            faults.append(("change list", f"line {number}: no spare {name} in the reference"))
            continue
        iterm = reference_spares[name][0].findITerm(pin)
        if iterm is None or iterm.getSigType() in ("POWER", "GROUND"):
            faults.append(("change list", f"line {number}: {name} has no signal pin {pin}"))
            continue
        current = pins.get((name, pin), net_name(iterm))
        if verb == "disconnect":
            if current != net:
                faults.append(("change list", f"line {number}: {name}/{pin} is on {current or 'no net'}, not {net}"))
            pins[name, pin] = None
        else:
            if current is not None:
                faults.append(("change list", f"line {number}: {name}/{pin} is still on {current}"))
            pins[name, pin] = net
    return pins


def check_idle_pin(name, kind, iterm, tie, faults):
    """A pin of a spare as the spare stage leaves it: inputs on the tie net, outputs open."""
    pin = iterm.getMTerm().getName()
    net = iterm.getNet()
    if iterm.getIoType() == "INPUT":
        if net is None:
            faults.append(("floating input", f"{name}/{pin}"))
        elif net.getName() == tie:
            return
        elif kind == "sdfh" and pin in SCAN_PINS:
            faults.append(("on a scan chain", f"{name}/{pin} on {net.getName()}"))
        elif pin == "CLK":
            faults.append(("on a clock tree", f"{name}/{pin} on {net.getName()}"))
        else:
            faults.append(("input tied elsewhere", f"{name}/{pin} on {net.getName()}, not {tie}"))
    elif kind == "tielo":
        if net is None or net.getName() != tie:
            driven = net.getName() if net else "nothing"
            faults.append(("tie net", f"{name}/{pin} drives {driven}, not {tie}"))
    elif net is not None and net.getITermCount() + net.getBTermCount() > 1:
        if kind == "sdfh" and pin in SCAN_PINS:
            faults.append(("on a scan chain", f"{name}/{pin} drives {net.getName()}"))
        else:
            faults.append(("output connected", f"{name}/{pin} drives {net.getName()}"))


def main():
    if sys.argv[1:2] == ["--probe"]:
        odb.read_db(odb.dbDatabase.create(), sys.argv[2])
        sys.exit(0)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="database written by the spare stage")
    parser.add_argument("--odb", required=True, help="database to check")
    parser.add_argument("--limit", type=float, default=25.0, help="register to spare distance (um)")
    parser.add_argument("--changes", help="change list of a metal-only ECO on the database")
    arguments = parser.parse_args()
    changes = read_changes(arguments.changes) if arguments.changes is not None else None

    reference = read_block(arguments.reference)
    block = read_block(arguments.odb)
    dbu = block.getDefUnits()
    faults = []
    reference_spares = spares_of(reference, arguments.reference, faults)
    spares = spares_of(block, arguments.odb, faults)
    listed = play_changes(changes, reference_spares, faults) if changes else {}
    used = {name for name, _ in listed}

    # island sets of the reference
    reference_islands = {}
    for name, (inst, island, kind) in reference_spares.items():
        reference_islands.setdefault(island, {}).setdefault(kind, []).append(inst)
    for island, kinds in sorted(reference_islands.items()):
        for kind, (master, count) in KINDS.items():
            found = kinds.get(kind, [])
            if len(found) != count:
                faults.append(("island set", f"{island} of the reference holds {len(found)} {kind}, "
                                             f"the set has {count}"))
            for inst in found:
                if inst.getMaster().getName() != master:
                    faults.append(("island set", f"{inst.getName()} of the reference is "
                                                 f"{inst.getMaster().getName()}, not {master}"))

    # against the reference
    for name in sorted(set(reference_spares) - set(spares)):
        inst = reference_spares[name][0]
        x, y = inst.getLocation()
        faults.append(("missing", f"{name} ({inst.getMaster().getName()} at {micron(x, dbu):.3f} "
                                  f"{micron(y, dbu):.3f} in the reference)"))
    for name in sorted(set(spares) - set(reference_spares)):
        faults.append(("added", f"{name} ({spares[name][0].getMaster().getName()}) is not in the reference"))
    for name in sorted(set(spares) & set(reference_spares)):
        inst = spares[name][0]
        before = reference_spares[name][0]
        if inst.getMaster().getName() != before.getMaster().getName():
            faults.append(("resized", f"{name} is {inst.getMaster().getName()}, "
                                      f"{before.getMaster().getName()} in the reference"))
        if inst.getLocation() != before.getLocation():
            x, y = inst.getLocation()
            x0, y0 = before.getLocation()
            faults.append(("moved", f"{name} at {micron(x, dbu):.3f} {micron(y, dbu):.3f}, "
                                    f"{micron(x0, dbu):.3f} {micron(y0, dbu):.3f} in the reference"))
        if inst.getOrient() != before.getOrient():
            faults.append(("re-oriented", f"{name} is {inst.getOrient()}, {before.getOrient()} in the reference"))

    # status, dont_touch and connections
    # A used spare keeps its scan pins and every pin that the list does not name as the spare stage left them.
    islands = {}
    for name, (inst, island, kind) in sorted(spares.items()):
        islands.setdefault(island, {}).setdefault(kind, []).append(inst)
        tie = f"spare_{island}_tie0"
        if name in used:
            for iterm in signal_terms(inst):
                pin = iterm.getMTerm().getName()
                if (name, pin) not in listed or (kind == "sdfh" and pin in IDLE_SCAN_PINS):
                    if iterm.getIoType() != "INPUT":
                        check_idle_pin(name, kind, iterm, tie, faults)
                    elif net_name(iterm) != tie:
                        faults.append(("used spare input off its tie net", f"{name}/{pin} on "
                                                                          f"{net_name(iterm) or 'no net'}, not {tie}"))
                elif net_name(iterm) != listed[name, pin]:
                    faults.append(("not as listed", f"{name}/{pin} on {net_name(iterm) or 'no net'}, the list "
                                                    f"leaves it on {listed[name, pin] or 'no net'}"))
            continue
        if inst.getPlacementStatus() != "FIRM":
            faults.append(("not FIRM", f"{name} is {inst.getPlacementStatus()}"))
        if kind not in REGISTER_KINDS and not inst.isDoNotTouch():
            faults.append(("dont_touch missing", name))
        for iterm in signal_terms(inst):
            check_idle_pin(name, kind, iterm, tie, faults)

    # tie nets
    for island in sorted(islands):
        tie_name = f"spare_{island}_tie0"
        tie = block.findNet(tie_name)
        if tie is None:
            faults.append(("tie net", f"no net {tie_name}"))
            continue
        if not tie.isDoNotTouch():
            faults.append(("dont_touch missing", tie_name))
        for bterm in tie.getBTerms():
            faults.append(("tie net", f"{tie_name} reaches port {bterm.getName()}"))
        drivers = []
        for iterm in tie.getITerms():
            owner = iterm.getInst().getName()
            pin = iterm.getMTerm().getName()
            match = SPARE_NAME.fullmatch(owner)
            if iterm.getIoType() != "INPUT":
                drivers.append(f"{owner}/{pin}")
                if owner != f"spare_{island}_tielo_0":
                    faults.append(("tie net", f"{tie_name} driven by {owner}/{pin}"))
            elif not match or match.group(1) != island:
                faults.append(("tie net", f"{tie_name} has load {owner}/{pin}, not a spare of {island}"))
        if not drivers:
            faults.append(("tie net", f"{tie_name} has no driver"))

    # island table
    kinds = list(KINDS)
    headers = ["island", "centre x", "centre y"] + kinds
    rows = []
    for island, members in sorted(islands.items()):
        boxes = [inst.getBBox() for group in members.values() for inst in group]
        x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
        y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
        rows.append([island, f"{micron(x, dbu):.1f}", f"{micron(y, dbu):.1f}"]
                    + [str(len(members.get(kind, []))) for kind in kinds])
    widths = [max(len(row[column]) for row in rows + [headers]) for column in range(len(headers))]
    print(f"{len(spares)} spares in {len(islands)} islands of {arguments.odb} (centres in um)")
    for row in [headers] + rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))

    # used spares
    if changes:
        rows = [["instance", "master", "island", "pins"]]
        for name in sorted(used & set(spares)):
            inst, island, _ = spares[name]
            pins = ", ".join(f"{iterm.getMTerm().getName()} {net_name(iterm) or 'open'}"
                             for iterm in signal_terms(inst))
            rows.append([name, inst.getMaster().getName(), island, pins])
        widths = [max(len(row[column]) for row in rows) for column in range(3)]
        print(f"\n{len(used)} spares used by {arguments.changes}")
        for row in rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[3])

    # register distance
    # After an ECO the used spare registers are functional ones, and only the unused spares are left to cover them.
    registers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isSequential() and not master.isBlock() and (not name.startswith("spare_") or name in used):
            registers.append(inst)
    if not registers:
        fail(f"no registers in {arguments.odb}, so the distance rule cannot be checked")
    register_points = numpy.array([inst.getLocation() for inst in registers], dtype=numpy.int64)
    limit = round(arguments.limit * dbu)
    if changes:
        print(f"\nspare coverage left: nearest unused spare of each kind to {len(registers)} registers "
              f"({len(used & {inst.getName() for inst in registers})} of them used spares), not judged, since "
              f"the {arguments.limit:g} um rule is one of the base layout")
    else:
        print(f"\nnearest spare of each kind to {len(registers)} registers (Manhattan, from the cell origins)")
    print(f"{'kind':>7}  {'spares':>6}  {'worst (um)':>10}  {'over':>5}  register")
    for kind in kinds:
        points = [inst.getLocation() for members in islands.values() for inst in members.get(kind, [])
                  if inst.getName() not in used]
        if not points:
            if changes:
                print(f"{kind:>7}  {0:>6}  {'none left':>10}")
            else:
                faults.append(("registers too far", f"no {kind} spare at all"))
            continue
        spare_points = numpy.array(points, dtype=numpy.int64)
        distance = numpy.abs(register_points[:, None, :] - spare_points[None, :, :]).sum(axis=2).min(axis=1)
        worst = int(distance.argmax())
        over = numpy.flatnonzero(distance > limit)
        print(f"{kind:>7}  {len(points):>6}  {micron(distance[worst], dbu):>10.2f}  {len(over):>5}  "
              f"{registers[worst].getName()}")
        if len(over) and not changes:
            faults.append(("registers too far", f"{len(over)} registers over {arguments.limit:g} um from the "
                                                f"nearest {kind}, worst {micron(distance[worst], dbu):.2f} um at "
                                                f"{registers[worst].getName()}"))

    # verdict
    print()
    reasons = {}
    for reason, text in faults:
        reasons.setdefault(reason, []).append(text)
    for reason, texts in reasons.items():
        for text in texts[:SHOWN]:
            print(f"SPARES FAULT: {reason}: {text}")
        if len(texts) > SHOWN:
            print(f"SPARES FAULT: {reason}: {len(texts) - SHOWN} more")
    if changes:
        summary = (f"{len(spares)} spares in {len(islands)} islands, {len(used)} used by {arguments.changes}, "
                   f"{len(registers)} registers, coverage not judged")
    else:
        summary = (f"{len(spares)} spares in {len(islands)} islands, {len(registers)} registers, "
                   f"limit {arguments.limit:g} um")
    if faults:
        counts = ", ".join(f"{reason} {len(texts)}" for reason, texts in reasons.items())
        fail(f"{counts} ({summary})")
    if changes:
        print(f"SPARES PASS: every used spare in its place and wired as the list leaves it, with its scan inputs and "
              f"the inputs the list leaves alone on its tie net, and every other spare as the spare stage left it "
              f"({summary})")
        return
    print(f"SPARES PASS: every spare as the spare stage left it, tied to its island and open, and every register "
          f"within the limit of a spare of every kind ({summary})")


if __name__ == "__main__":
    main()
