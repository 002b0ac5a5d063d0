"""Slew at every clock-network pin against the SDC's clock-path transition limit, for one corner and mode.

Run with openroad -python. Without a set_max_transition -clock_path in the constraints it loads nothing and
prints a SKIP line. Seen to fail on build/flow/place.odb with a copy of the functional SDC that adds
set_max_transition -clock_path 60 [all_clocks].
"""

import argparse
import glob
import os
import re
import sys

from openroad import Design, Tech, Timing


def stop(message):
    print("CLOCK SLEW FAIL: " + message)
    sys.exit(1)


def clock_path_limits(sdc):
    """Values of every set_max_transition -clock_path in the SDC and the SDC files beside it, in ps."""
    limits = []
    for path in sorted(set([sdc] + glob.glob(os.path.join(os.path.dirname(sdc), "*.sdc")))):
        with open(path) as handle:
            text = re.sub(r"\\\n", " ", handle.read())
        for line in text.splitlines():
            line = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", line) and "-clock_path" in line:
                values = [word for word in line.split()[1:] if re.fullmatch(r"[0-9.]+", word)]
                if not values:
                    stop(f"unreadable limit in {path}: {line.strip()}")
                limits.append((float(values[0]), path))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--corner", required=True, choices=("slow", "fast"))
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    mode = os.path.splitext(os.path.basename(args.sdc))[0]

    if not os.path.isfile(args.sdc):
        stop("missing " + args.sdc)
    limits = clock_path_limits(args.sdc)
    if not limits:
        print(f"CLOCK SLEW SKIP ({mode}, {args.corner} corner): the constraints in {os.path.dirname(args.sdc)} set no "
              "set_max_transition -clock_path, so there is no clock-path slew limit to measure")
        sys.exit(0)
    # Where several limits are given, the smallest is applied to every clock pin.
    limit = min(value for value, _ in limits)

    for path in [args.odb] + args.liberty + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            stop("missing " + path)
    tech = Tech()
    for path in args.liberty:
        tech.readLiberty(path)
    design = Design(tech)
    design.readDb(args.odb)
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString(f"read_sdc {args.sdc}")
    if args.spef:
        design.evalTclString(f"read_spef {args.spef}")
        source = "parasitics from " + args.spef
    else:
        design.evalTclString(f"source {os.path.join(args.platform, 'setRC.tcl')}")
        design.evalTclString("set_wire_rc -clock -layer M5")
        design.evalTclString("estimate_parasitics -placement")
        source = "parasitics estimated from placement (no SPEF given)"
    timing = Timing(design)

    # The timer's clock network starts at the clock sources, so the divider outputs and the mux inputs that
    # they drive are added: every pin on the path from a register back from a generated clock's source.
    block = design.getBlock()
    divided = set()
    sources = design.evalTclString("""
      set pins {}
      foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
          lappend pins {*}[get_full_name [get_property $clock sources]]
        }
      }
      return [join $pins \\n]""") or ""
    for source_pin in sources.split():
        inst_name = source_pin.rsplit("/", 1)[0]
        mux = block.findInst(inst_name) or block.findInst(inst_name.replace("/", "\\/"))
        if mux is None:
            stop(f"generated clock source {source_pin} is not an instance pin")
        for start in mux.getITerms():
            if not start.isInputSignal() or start.getNet() is None:
                continue
            path = [start]
            pending = [start.getNet()]
            reaches_register = False
            while pending:
                net = pending.pop()
                for driver in net.getITerms():
                    if not driver.isOutputSignal():
                        continue
                    master = driver.getInst().getMaster()
                    path.append(driver)
                    if design.isSequential(master):
                        reaches_register = True
                    elif design.isBuffer(master) or design.isInverter(master):
                        for iterm in driver.getInst().getITerms():
                            if iterm.isInputSignal() and iterm.getNet() is not None:
                                path.append(iterm)
                                pending.append(iterm.getNet())
            if reaches_register:
                divided.update(path)

    # every pin of the clock network: buffers, gates, muxes and clock pins
    pins = 0
    over = []
    worst = (0.0, "")
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            if not design.isInClock(iterm) and iterm not in divided:
                continue
            pins += 1
            slew = timing.getPinSlew(iterm, Timing.Max) * 1e12
            name = inst.getName().replace("\\", "") + "/" + iterm.getMTerm().getName()
            if slew > worst[0]:
                worst = (slew, name)
            if slew > limit:
                over.append((slew, name))
    if pins == 0:
        stop("no clock-network pins found")
    for slew, name in sorted(over, reverse=True)[:10]:
        print(f"  {name}: {slew:.1f} ps")
    verdict = "FAIL" if over else "PASS"
    print(f"CLOCK SLEW {verdict} ({mode}, {args.corner} corner, {source}): worst {worst[0]:.1f} ps at {worst[1]}, "
          f"{len(over)} of {pins} clock pins over {limit:g} ps")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
