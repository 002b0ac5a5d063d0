"""Scan shift simulation of the gate-level netlist through all eight chains.

Seen to fail on a copy of the placed netlist whose quarter-clock bypass mux has its select tied low: the
quarter-rate chains then shift once in four test clocks and no delay matches them.
"""

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trace_chains  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
VT_SUFFIX = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

# The Liberty reader gives the clock gates no function, so they get this model: the enable is latched
# while the clock is low, and the test enable holds the gate open.
ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


# A check that imports the model functions puts its own name here.
FAIL_PREFIX = "SCAN FAIL"


def fail(message):
    print(f"{FAIL_PREFIX}: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]))
        fail(f"{command[0]} failed, see {log}")


def cell_models(masters, library_dir, work):
    """Writes Verilog models of the standard cells from the kit's slow-corner Liberty."""
    wanted = sorted(m for m in masters if m.endswith(tuple("_ASAP7_75t_" + s for s in VT_SUFFIX))
                    and not m.startswith("ICG"))
    vts = sorted({VT_SUFFIX[m.rsplit("_", 1)[1]] for m in wanted})
    libraries = []
    for vt in vts:
        found = sorted(glob.glob(os.path.join(library_dir, f"asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*")))
        if not found:
            fail(f"no {vt} Liberty in {library_dir}")
        libraries += found
    path = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libraries)
    script += "select " + " ".join(wanted) + "\nwrite_verilog -noattr -selected " + path + "\n"
    with open(os.path.join(work, "cells.ys"), "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", os.path.join(work, "cells.ys")], os.path.join(work, "cells.log"))
    with open(path) as handle:
        written = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))
    missing = set(wanted) - written
    if missing:
        fail("no Liberty model for " + ", ".join(sorted(missing)))
    return path


def simulation_netlist(path, instances, work):
    """The netlist, or a copy of it in which nets that share a name with an instance are renamed."""
    # Verilog gives nets and instances one name space, so a net named like an instance is renamed in a
    # run-time copy. The netlist itself stays illegal, and the check says so.
    netlist = os.path.abspath(path)
    nets = {net for _, pins in instances.values() for net in pins.values()}
    clashes = sorted(nets & set(instances))
    if not clashes:
        return netlist
    if any(not re.fullmatch(r"[A-Za-z_]\w*", name) for name in clashes):
        fail("escaped net names clash with instance names: " + " ".join(clashes))
    print(f"netlist is not legal Verilog: {len(clashes)} nets share a name with an instance "
          f"({' '.join(clashes)}), renamed in a copy for simulation")
    with open(netlist) as handle:
        text = handle.read()
    for name in clashes:
        text = re.sub(r"(\(\s*|\bwire\s+)" + name + r"\b(?=\s*[);])", r"\g<1>" + name + "_net", text)
    netlist = os.path.join(work, "netlist_renamed.v")
    with open(netlist, "w") as handle:
        handle.write(text)
    return netlist


def model_sources(instances, liberty_dir, work):
    """Model files for the cells and memories of a netlist, the memories from the testbench models."""
    # Tap, filler and decap cells are written without connections and get empty modules.
    masters = {cell for cell, _ in instances.values()}
    connected = {cell for cell, pins in instances.values() if pins}
    sources = [cell_models(connected, liberty_dir, work)]
    extra = os.path.join(work, "extra_cells.v")
    with open(extra, "w") as handle:
        for master in sorted(masters):
            if master.startswith("ICG"):
                handle.write(ICG_MODEL.format(name=master))
            elif master not in connected:
                handle.write(f"module {master} ();\nendmodule\n")
    return sources + [extra, os.path.join(ROOT, "tb", "models", "sram_models.sv")]


def stimulus_words(lengths, cycles):
    """Alternating bits to fill every chain, a walking marker in zeros, then pseudo-random bits."""
    longest = max(lengths)
    marker_end = 2 * longest + 32
    streams = []
    for index in range(len(lengths)):
        generator = random.Random(index + 1)
        bits = []
        for cycle in range(cycles):
            if cycle < longest:
                bits.append((cycle + index) % 2)
            elif cycle < marker_end:
                bits.append(1 if cycle == longest + 8 + index else 0)
            else:
                bits.append(generator.getrandbits(1))
        streams.append(bits)
    return streams


def as_integer(bits):
    return int("".join(str(bit) for bit in reversed(bits)), 2)


def matching_delays(sent, received, cycles, inverts):
    """Delays d for which scan_out at cycle t equals scan_in of cycle t - d for every t from d on."""
    sent_value = as_integer(sent)
    received_value = as_integer(received)
    delays = []
    for delay in range(cycles - 64):
        width = cycles - delay
        mask = (1 << width) - 1
        expected = sent_value & mask
        if inverts:
            expected ^= mask
        if (received_value >> delay) & mask == expected:
            delays.append(delay)
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--liberty-dir", default=LIBERTY_DIR)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(arguments.netlist):
        fail("no netlist " + arguments.netlist)

    # chains
    tracer = trace_chains.Tracer(arguments.netlist)
    chains = []
    for index in range(8):
        flops, inverters, fault = tracer.chain(index)
        if fault:
            fail(fault)
        chains.append((len(flops), (len(flops) + inverters) % 2 == 1))
        print(f"chain {index}: {len(flops)} flops and {inverters} inverters traced, "
              f"{'inverting' if chains[-1][1] else 'not inverting'}")
    functional, spares = trace_chains.scan_flops(tracer.instances)

    # A clock gate whose test enable is not scan_enable holds its registers in shift whenever its enable is low.
    gates = sorted(name for name, (cell, _) in tracer.instances.items()
                   if cell.startswith("ICG") and not name.startswith(trace_chains.SPARE_PREFIX))
    for name in gates:
        pins = tracer.instances[name][1]
        if "SE" not in pins:
            fail(f"clock gate {name} has no net on SE")
        driver, inversions = tracer.through_buffers(pins["SE"])
        if driver != "scan_enable" or inversions % 2:
            shown = "/".join(driver) if isinstance(driver, tuple) else driver
            fail(f"clock gate {name} takes SE from {shown}{' inverted' if inversions % 2 else ''}, "
                 f"not from scan_enable")
    print(f"{len(gates)} clock gates take SE from scan_enable")
    used = trace_chains.eco_registers(tracer.instances)
    print(f"{len(spares - set(used))} spare scan flops left out")
    print(f"spare registers in functional use, on no chain: {len(used)}")
    for name, clock in sorted(used.items()):
        print(f"  {name}, clock {clock}")
    if sum(length for length, _ in chains) != len(functional):
        fail(f"{sum(length for length, _ in chains)} flops on chains, {len(functional)} scan flops in the netlist")

    netlist = simulation_netlist(arguments.netlist, tracer.instances, work)
    sources = model_sources(tracer.instances, arguments.liberty_dir, work)

    # simulation
    lengths = [length for length, _ in chains]
    cycles = 3 * max(lengths) + 128
    streams = stimulus_words(lengths, cycles)
    stimulus = os.path.join(work, "stimulus.mem")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(8))) + "\n")
    binary = os.path.join(work, "scan_sim")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1", "-j", "4",
         "--timescale", "1ns/1ps",
         "--top-module", "scan_tb", "-Mdir", os.path.join(work, "obj"), "-o", binary,
         netlist] + sources + [os.path.join(ROOT, "tests", "scan", "scan_tb.sv")],
        os.path.join(work, "build.log"))
    response = os.path.join(work, "response.txt")
    run(["timeout", "1200", binary, f"+cycles={cycles}", f"+stimulus={stimulus}", f"+response={response}"],
        os.path.join(work, "sim.log"))
    with open(response) as handle:
        words = [line.strip() for line in handle if line.strip()]
    if len(words) != cycles or any(re.fullmatch("[01]{8}", word) is None for word in words):
        fail(f"response has {len(words)} readable words of {cycles}")

    # Each chain must deliver every bit exactly its traced length later, with its traced polarity, and at no
    # other delay or polarity.
    failures = 0
    for index, (length, inverts) in enumerate(chains):
        received = [int(word[7 - index]) for word in words]
        delays = matching_delays(streams[index], received, cycles, inverts)
        other = matching_delays(streams[index], received, cycles, not inverts)
        if delays == [length] and not other:
            print(f"chain {index}: shifted through in {length} test clocks, as traced")
        else:
            failures += 1
            print(f"chain {index}: traced {length} flops, data arrived at delays {delays or 'none'} "
                  f"({'inverted' if inverts else 'as sent'}), {other or 'none'} with the other polarity")
    total = sum(lengths)
    if failures:
        fail(f"{failures} of 8 chains did not shift as traced ({total} flops, {cycles} test clocks)")
    print(f"SCAN PASS: 8 chains, {total} flops, every bit arrived after exactly its chain's length "
          f"({min(lengths)} to {max(lengths)}) in {cycles} test clocks")


if __name__ == "__main__":
    main()
