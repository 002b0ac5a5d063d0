"""Driver, load count and routed length of every signal net of a database, for scripts/power_baseline.py."""

import os
import sys

HEADER = ["net", "type", "driver", "loads", "wire_um"]


def plain_name(name):
    return name.replace("\\", "")


def stop(message):
    print("DATABASE NETS FAIL: " + message, file=sys.stderr)
    sys.exit(1)


def dump(odb_path, table_path):
    import openroad

    if not os.path.isfile(odb_path):
        stop("missing database " + odb_path)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"read_db {{{odb_path}}}")
    block = design.getBlock()
    dbu = block.getDefUnits()

    lines = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers = []
        loads = 0
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                drivers.append(plain_name(iterm.getInst().getName()))
            elif iterm.isInputSignal():
                loads += 1
        drivers += [plain_name(bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if len(drivers) > 1:
            stop(f"net {plain_name(net.getName())} has {len(drivers)} drivers")
        wire = net.getWire()
        length = wire.getLength() / dbu if wire is not None else 0.0
        lines.append("\t".join([plain_name(net.getName()), net.getSigType(), drivers[0] if drivers else "-",
                                str(loads), f"{length:.3f}"]))
    if not lines:
        stop(f"no signal net in {odb_path}")

    # The database's path heads the table, so that the power tables can name it and take its checksum.
    os.makedirs(os.path.dirname(os.path.abspath(table_path)), exist_ok=True)
    with open(table_path + ".part", "w") as handle:
        handle.write(f"# database {os.path.abspath(odb_path)}\n")
        handle.write("\t".join(HEADER) + "\n")
        handle.write("\n".join(sorted(lines)) + "\n")
    os.replace(table_path + ".part", table_path)
    print(f"{len(lines)} nets of {odb_path} written to {table_path}")


def main():
    if len(sys.argv) != 3:
        stop("usage: openroad -python scripts/database_nets.py DATABASE TABLE")
    dump(sys.argv[1], sys.argv[2])


if __name__ == "__main__":
    main()
