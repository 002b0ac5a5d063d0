"""Clock arrival and register slack of the leaf nets near a point, at one corner.

Run with openroad -python, one session a corner. Arrivals are propagated without the derates of the constraints,
as the clock-tree check reads them; slacks keep the constraints' derates, as sign-off reads them.
"""

import argparse
import math
import os
import sys

from openroad import Design, Tech, Timing

# Leaf windows of the tree plan at the slow corner
SLOW_WINDOW = {"clk_fast": (320.0, 350.0), "clk_half": (350.0, 400.0), "clk_quarter": (350.0, 400.0)}
DATA_PINS = ("D", "SI", "SE")


def stop(message):
    print("LEAF MARGINS FAIL: " + message)
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", default="constraints/fhc_slice_func.sdc")
    parser.add_argument("--corner", required=True, choices=("slow", "fast"))
    parser.add_argument("--near", action="append", default=[], metavar="CLOCK:X:Y:RADIUS",
                        help="leaf nets of CLOCK whose sinks' centre lies within RADIUS um of (X, Y)")
    parser.add_argument("--net", action="append", default=[], help="a leaf net to report whatever its place")
    parser.add_argument("--register", action="append", default=[], help="a register to report on its own")
    parser.add_argument("liberty", nargs="+")
    return parser.parse_args()


def tcl(design, command):
    result = design.evalTclString(command)
    return "" if result is None else str(result)


def slack_text(value, width):
    # An unconstrained pin reads as a huge slack: the clock-domain crossings have no hold check.
    return f"{'none':>{width}}" if abs(value) > 1e6 else f"{value:{width}.1f}"


def register_slack(timing, inst, ps):
    worst_setup = math.inf
    worst_hold = math.inf
    for pin in DATA_PINS:
        data = inst.findITerm(pin)
        if data is None or data.getNet() is None or data.getNet().getName().startswith("spare_"):
            continue
        for edge in (Timing.Rise, Timing.Fall):
            worst_setup = min(worst_setup, timing.getPinSlack(data, edge, Timing.Max) * ps)
            worst_hold = min(worst_hold, timing.getPinSlack(data, edge, Timing.Min) * ps)
    return worst_setup, worst_hold


def main():
    args = arguments()
    for path in [args.odb, args.spef, args.sdc] + args.liberty:
        if not os.path.isfile(path):
            stop("missing " + path)
    tech = Tech()
    for path in args.liberty:
        tech.readLiberty(path)
    design = Design(tech)
    design.readDb(args.odb)
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {args.sdc}")
    tcl(design, f"read_spef {args.spef}")
    timing = Timing(design)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    ps = 1e12

    # leaf nets: clock nets whose loads are register or macro clock pins
    leaves = {}
    for net in block.getNets():
        name = net.getName()
        if not name.startswith("clknet_"):
            continue
        sinks = [iterm for iterm in net.getITerms()
                 if iterm.isInputSignal() and iterm.getInst().getMaster().isSequential()]
        if sinks:
            leaves[name] = (net, sinks)
    if not leaves:
        stop("no leaf nets in " + args.odb)

    chosen = []
    for request in args.near:
        clock, x, y, radius = request.split(":")
        for name, (net, sinks) in sorted(leaves.items()):
            if clock not in name:
                continue
            centre_x = sum(iterm.getInst().getLocation()[0] for iterm in sinks) / len(sinks) / units
            centre_y = sum(iterm.getInst().getLocation()[1] for iterm in sinks) / len(sinks) / units
            distance = math.hypot(centre_x - float(x), centre_y - float(y))
            if distance <= float(radius):
                chosen.append((clock, name, distance))
    for name in args.net:
        if name not in leaves:
            stop("no leaf net " + name)
        clock = next((clock for clock in SLOW_WINDOW if clock in name), "clk_apb")
        chosen.append((clock, name, float("nan")))
    if not chosen:
        stop("no leaf net matches")

    # Slacks come with derates; arrivals are read again after the derates are removed.
    slack = {}
    for clock, name, distance in chosen:
        for iterm in leaves[name][1]:
            slack[iterm.getInst().getName()] = register_slack(timing, iterm.getInst(), ps)
    registers = []
    for name in args.register:
        inst = block.findInst(name)
        if inst is None or inst.findITerm("CLK") is None:
            stop("no register " + name)
        registers.append(inst)
        slack[name] = register_slack(timing, inst, ps)
    tcl(design, "unset_timing_derate")

    print(f"corner {args.corner}, parasitics from {args.spef}")
    print(f"{'leaf net':36} {'dist':>5} {'sinks':>5} {'arrival min':>11} {'arrival max':>11} {'to end':>7} "
          f"{'setup':>8} {'hold':>7}")
    for clock, name, distance in chosen:
        sinks = leaves[name][1]
        arrivals = [timing.getPinArrival(iterm, Timing.Rise, Timing.Max) * ps for iterm in sinks]
        setup = min(slack[iterm.getInst().getName()][0] for iterm in sinks)
        hold = min(slack[iterm.getInst().getName()][1] for iterm in sinks)
        window_end = SLOW_WINDOW[clock][1] if args.corner == "slow" and clock in SLOW_WINDOW else math.nan
        print(f"{name:36} {distance:5.1f} {len(sinks):5d} {min(arrivals):11.1f} {max(arrivals):11.1f} "
              f"{window_end - max(arrivals):7.1f} {slack_text(setup, 8)} {slack_text(hold, 7)}")
    if registers:
        print(f"{'register':36} {'clock net':36} {'arrival':>8} {'setup':>8} {'hold':>7}")
    for inst in registers:
        clock_pin = inst.findITerm("CLK")
        arrival = timing.getPinArrival(clock_pin, Timing.Rise, Timing.Max) * ps
        setup, hold = slack[inst.getName()]
        print(f"{inst.getName():36} {clock_pin.getNet().getName():36} {arrival:8.1f} {slack_text(setup, 8)} "
              f"{slack_text(hold, 7)}")


main()
