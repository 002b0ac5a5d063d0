"""Simulation sources of a gate-level netlist for the long run, with the cell models of the scan check."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))
import run_scan  # noqa: E402
import trace_chains  # noqa: E402

REGISTER_CELLS = ("DFF", "SDF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--liberty-dir", default=run_scan.LIBERTY_DIR)
    arguments = parser.parse_args()
    run_scan.FAIL_PREFIX = "LONG RUN FAIL"
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(arguments.netlist):
        run_scan.fail("no netlist " + arguments.netlist)

    instances, _, _ = trace_chains.read_netlist(arguments.netlist)
    netlist = run_scan.simulation_netlist(arguments.netlist, instances, work)
    sources = [netlist] + run_scan.model_sources(instances, arguments.liberty_dir, work)
    with open(os.path.join(work, "sources.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")

    connected = [cell for cell, pins in instances.values() if pins]
    registers = sum(cell.startswith(REGISTER_CELLS) for cell in connected)
    gates = sum(cell.startswith("ICG") for cell in connected)
    memories = sum(cell.startswith("fakeram") for cell in connected)
    print(f"netlist {os.path.abspath(arguments.netlist)}: {len(connected)} cells ({registers} registers, "
          f"{gates} clock gates, {memories} memories), {len(instances) - len(connected)} without connections")


if __name__ == "__main__":
    main()
