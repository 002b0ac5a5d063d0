"""Copies a sign-off report folder with one fault, for scripts/power_baseline.py to fail on."""

import argparse
import json
import os
import re
import sys

CASES = ("row_removed", "no_power", "no_groups", "group_removed", "register_group_removed", "clock_moved",
         "register_moved", "leaf_cut", "register_cut")
# Moved between two of the report's figures, so that their sum and the total stay as they were
MOVED_MW = 0.01


def cut(netlist, instance, pin):
    """The netlist with one pin of one cell on a net of its own, which nothing drives."""
    start = re.search(r"\s\\?" + re.escape(instance) + r"\s*\(", netlist)
    if not start:
        sys.exit(f"no cell {instance} in the netlist")
    end = netlist.index(";", start.end())
    statement, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}(cut_net)", netlist[start.end():end])
    if count != 1:
        sys.exit(f"no pin {pin} on {instance} in the netlist")
    netlist = netlist[:start.end()] + statement + netlist[end:]
    return netlist.replace("\n wire ", "\n wire cut_net;\n wire ", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=CASES)
    parser.add_argument("report", help="a sign-off report folder, build/signoff/NAME")
    parser.add_argument("copy", help="the folder to write, which must not exist")
    parser.add_argument("--instance", default="clkleaf_clk_fast_0",
                        help="the clock cell of row_removed, group_removed and leaf_cut")
    parser.add_argument("--register",
                        help="the register of register_group_removed and register_cut, by default the first that "
                             "power/clocks.log lists")
    args = parser.parse_args()
    if os.path.exists(args.copy):
        sys.exit(f"{args.copy} exists")
    with open(os.path.join(args.report, "report.json")) as handle:
        report = json.load(handle)
    with open(os.path.join(args.report, "power", "instances.tsv")) as handle:
        rows = handle.readlines()
    with open(os.path.join(args.report, "power", "clocks.log")) as handle:
        groups = handle.readlines()
    netlist = None
    if args.register is None:
        args.register = next(line.split()[2] for line in groups if line.startswith("GROUP sequential "))

    if args.case == "no_power":
        del report["checks"]["power"]
    elif args.case == "row_removed":
        kept = [row for row in rows if row.split("\t", 1)[0] != args.instance]
        if len(kept) != len(rows) - 1:
            sys.exit(f"no row {args.instance} in the instance table")
        rows = kept
    elif args.case == "group_removed":
        kept = [line for line in groups if line != f"GROUP clock {args.instance}\n"]
        if len(kept) != len(groups) - 1:
            sys.exit(f"no line 'GROUP clock {args.instance}' in power/clocks.log")
        groups = kept
    elif args.case == "register_group_removed":
        kept = [line for line in groups if line != f"GROUP sequential {args.register}\n"]
        if len(kept) != len(groups) - 1:
            sys.exit(f"no line 'GROUP sequential {args.register}' in power/clocks.log")
        groups = kept
    elif args.case in ("clock_moved", "register_moved"):
        figures = report["checks"]["power"]["figures"]
        source, target = ("sequential", "clock") if args.case == "clock_moved" else ("combinational", "sequential")
        figures[f"{source}_power_mw"]["value"] -= MOVED_MW
        figures[f"{target}_power_mw"]["value"] += MOVED_MW
    elif args.case in ("leaf_cut", "register_cut"):
        with open(os.path.join(args.report, "layout", "final.v")) as handle:
            netlist = handle.read()
        if args.case == "leaf_cut":
            netlist = cut(netlist, args.instance, "A")
        else:
            netlist = cut(netlist, args.register, "CLK")

    os.makedirs(os.path.join(args.copy, "power"))
    os.makedirs(os.path.join(args.copy, "activity"))
    os.makedirs(os.path.join(args.copy, "layout"))
    with open(os.path.join(args.copy, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    with open(os.path.join(args.copy, "power", "instances.tsv"), "w") as handle:
        handle.writelines(rows)
    if args.case != "no_groups":
        with open(os.path.join(args.copy, "power", "clocks.log"), "w") as handle:
            handle.writelines(groups)
    if netlist is not None:
        with open(os.path.join(args.copy, "layout", "final.v"), "w") as handle:
            handle.write(netlist)

    # The other inputs are large and unchanged, so they are linked.
    for path in ("activity/activity.tcl", "layout/final.v", "layout/final.odb", "power/mode.sdc"):
        if not os.path.exists(os.path.join(args.copy, path)):
            os.symlink(os.path.abspath(os.path.join(args.report, path)), os.path.join(args.copy, path))
    print(f"{args.case}: {args.copy}")


if __name__ == "__main__":
    main()
