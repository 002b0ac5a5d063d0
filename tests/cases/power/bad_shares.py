"""Copies the enable shares of make enable-shares with one fault, for scripts/power_baseline.py to fail on."""

import argparse
import json
import os
import sys

CASES = ("truncated", "edges_zero", "domain_unknown", "gate_unknown", "unit_ungated", "hold_changed",
         "group_removed")


def largest(groups, gated, kind="enable"):
    chosen = [group for group in groups if group["kind"] == kind and (group["domain"] != group["root_clock"]) == gated]
    if not chosen:
        sys.exit(f"no {kind} group {'behind' if gated else 'outside'} a clock gate of the RTL")
    return max(chosen, key=lambda group: group["size"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=CASES)
    parser.add_argument("shares", help="enable_shares.json of make enable-shares")
    parser.add_argument("copy", help="the file to write, which must not exist")
    args = parser.parse_args()
    if os.path.exists(args.copy):
        sys.exit(f"{args.copy} exists")
    with open(args.shares) as handle:
        text = handle.read()
    groups = json.loads(text)

    if args.case == "truncated":
        with open(args.copy, "w") as handle:
            handle.write(text[:len(text) // 2])
        print(f"{args.case}: {args.copy}, the json cut in half")
        return
    if args.case == "edges_zero":
        group = largest(groups, False)
        group["edges"] = 0
        group["enabled_edges"] = 0
        fault = f"the edges of {group['enable']} on {group['clock']} set to 0"
    elif args.case == "domain_unknown":
        # The group keeps its registers, so only the name of its clock is wrong.
        group = largest(groups, False)
        fault = f"{group['enable']} moved from {group['clock']} to clk_other"
        group["clock"] = group["domain"] = group["root_clock"] = "clk_other"
    elif args.case == "gate_unknown":
        group = largest(groups, True)
        fault = f"the gate of {group['enable']} renamed from {group['domain']}"
        group["domain"] += "_renamed"
    elif args.case == "unit_ungated":
        group = largest(groups, True)
        fault = f"the unit of {group['enable']} behind {group['domain']} set to u_hb2, which has no gated register"
        group["unit"] = "u_hb2"
    elif args.case == "hold_changed":
        group = largest(groups, False)
        group["hold_share"] = group["root_hold_share"] = group["hold_share"] - 0.01
        fault = f"the hold share of {group['enable']} on {group['clock']} one point lower, its edge counts kept"
    else:
        group = min(groups, key=lambda group: group["size"])
        groups.remove(group)
        fault = f"the group {group['enable'] or group['registers'][0]} on {group['clock']} taken out"

    with open(args.copy, "w") as handle:
        json.dump(groups, handle, indent=1)
        handle.write("\n")
    print(f"{args.case}: {args.copy}, {fault}")


if __name__ == "__main__":
    main()
