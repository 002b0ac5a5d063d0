"""Copies a sign-off report folder with one fault, for scripts/power_baseline.py to fail on."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=("row_removed", "no_power"))
    parser.add_argument("report", help="a sign-off report folder, build/signoff/NAME")
    parser.add_argument("copy", help="the folder to write, which must not exist")
    parser.add_argument("--instance", default="clkleaf_clk_fast_0", help="the row that row_removed takes out")
    args = parser.parse_args()
    if os.path.exists(args.copy):
        sys.exit(f"{args.copy} exists")
    with open(os.path.join(args.report, "report.json")) as handle:
        report = json.load(handle)
    with open(os.path.join(args.report, "power", "instances.tsv")) as handle:
        rows = handle.readlines()

    if args.case == "no_power":
        del report["checks"]["power"]
    else:
        kept = [row for row in rows if row.split("\t", 1)[0] != args.instance]
        if len(kept) != len(rows) - 1:
            sys.exit(f"no row {args.instance} in the instance table")
        rows = kept

    os.makedirs(os.path.join(args.copy, "power"))
    os.makedirs(os.path.join(args.copy, "activity"))
    os.makedirs(os.path.join(args.copy, "layout"))
    with open(os.path.join(args.copy, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    with open(os.path.join(args.copy, "power", "instances.tsv"), "w") as handle:
        handle.writelines(rows)

    # The activity file and the netlist are large and unchanged, so they are linked.
    for path in ("activity/activity.tcl", "layout/final.v"):
        os.symlink(os.path.abspath(os.path.join(args.report, path)), os.path.join(args.copy, path))
    print(f"{args.case}: {args.copy}")


if __name__ == "__main__":
    main()
