#!/usr/bin/env python3
"""Commits of case commit_edges at every setup lead from 12 to 34 fast cycles, each symbol old or new whole."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PERIOD_NS = "0.904224"
COMMITS = 4

COMMIT_LINE = re.compile(r"^commit (\d+): setup (-?[\d.]+) fast cycles before the transform start at Q_(\d+) "
                         r"\((\d+ kHz symbol \d+)\)$")
BLOCK_LINE = re.compile(r"^block (\d+), setup (-?[\d.]+) fast cycles ahead: (\d+) fields, (new|old) "
                        r"configuration whole$")
MIXED_LINE = re.compile(r"^ERROR block (\d+), setup (-?[\d.]+) fast cycles ahead, matches neither configuration whole")


def sources(rtl):
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    files = [os.path.join(rtl, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else os.path.join(ROOT, name)
             for name in files]
    models = sorted(os.path.join(ROOT, "tb", "models", name) for name in os.listdir(os.path.join(ROOT, "tb", "models"))
                    if name.endswith(".sv"))
    return files + models + [os.path.join(ROOT, "tb", "fhc_slice_tb.sv")]


def build(files, out):
    """Build the bench unless the binary is newer than every source it was built from."""
    binary = os.path.join(out, "obj", "Vfhc_slice_tb")
    listing = os.path.join(out, "sources.txt")
    wanted = "\n".join(files) + "\n"
    if (os.path.exists(binary) and os.path.exists(listing) and open(listing).read() == wanted
            and os.path.getmtime(binary) > max(os.path.getmtime(name) for name in files)):
        print(f"bench up to date: {binary}")
        return binary

    # OPT_FAST -O1 roughly halves the C++ build of the bench and costs little in a run this short
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4", "-O2",
               "--x-assign", "unique", "--x-initial", "unique", "-MAKEFLAGS", "OPT_FAST=-O1",
               "--top-module", "fhc_slice_tb", "-Mdir", os.path.join(out, "obj")] + files
    started = time.time()
    with open(os.path.join(out, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(binary):
        print(f"COMMIT SWEEP FAIL: bench build, see {out}/build.log")
        sys.exit(1)
    with open(listing, "w") as handle:
        handle.write(wanted)
    print(f"bench built in {time.time() - started:.0f} s")
    return binary


def run_lead(binary, out, lead, timeout):
    log_name = os.path.join(out, f"lead_{lead}.log")
    # Registers start at 0 because a random power-up state trips the no_collision assertion of complex_mac
    # before the bench's first rst_n with some seeds (19, 23 and 30), which has nothing to do with a commit.
    command = [binary, "+test=apb", f"+period_ns={PERIOD_NS}", f"+lead={lead}", f"+verilator+seed+{lead}"]
    with open(log_name, "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(log_name, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    return lead, status, lines, log_name


def judge(lead, status, lines, log_name):
    """Symbol name to (setup, outcome) and the list of faults of one run."""
    faults = []
    if status != 0:
        faults.append(f"exit {status}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        errors = [line for line in lines if line.startswith(("ERROR", "BENCH FAIL"))]
        faults.append("no BENCH PASS" + (f" ({errors[0]})" if errors else ""))

    commits = {}
    blocks = {}
    for line in lines:
        match = COMMIT_LINE.match(line)
        if match:
            commits[int(match.group(1))] = (float(match.group(2)), match.group(4))
        match = BLOCK_LINE.match(line)
        if match:
            blocks[int(match.group(1))] = (float(match.group(2)), match.group(4))
        match = MIXED_LINE.match(line)
        if match:
            blocks[int(match.group(1))] = (float(match.group(2)), "mixed")
    if sorted(commits) != list(range(1, COMMITS + 1)):
        faults.append(f"commit lines {sorted(commits)}, expected 1 to {COMMITS}")
    if sorted(blocks) != list(range(1, COMMITS + 1)):
        faults.append(f"verdicts for blocks {sorted(blocks)}, expected 1 to {COMMITS}")

    symbols = {}
    for number, (setup, name) in sorted(commits.items()):
        outcome = blocks.get(number, (None, "none"))[1]
        symbols[name] = (setup, outcome)
        if not lead <= setup < lead + 1:
            faults.append(f"{name} setup {setup:.2f} fast cycles, asked {lead}")
        if outcome not in ("old", "new"):
            faults.append(f"{name} {outcome}")
    parts = {name.split(" symbol")[0] for name in symbols}
    if parts != {"30 kHz", "15 kHz"}:
        faults.append(f"parts seen {sorted(parts)}, expected both")
    if faults:
        faults.append(f"see {log_name}")
    return symbols, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", type=int, default=12)
    parser.add_argument("--last", type=int, default=34)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder, for a copy in place of rtl/")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "commit_sweep"))
    args = parser.parse_args()

    started = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    binary = build(sources(os.path.abspath(args.rtl)), out)

    leads = range(args.first, args.last + 1)
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        results = sorted(pool.map(lambda lead: run_lead(binary, out, lead, args.timeout), leads))

    # table
    names = []
    verdicts = []
    for lead, status, lines, log_name in results:
        symbols, faults = judge(lead, status, lines, log_name)
        verdicts.append((lead, symbols, faults))
        names += [name for name in symbols if name not in names]
    names.sort(key=lambda name: (name.split(" symbol")[0] != "30 kHz", int(name.rsplit(" ", 1)[1])))
    print("lead  " + "  ".join(f"{name:>20}" for name in names))
    for lead, symbols, faults in verdicts:
        cells = []
        for name in names:
            setup, outcome = symbols.get(name, (None, "none"))
            cells.append(f"{'-' if setup is None else f'{setup:.2f}':>14} {outcome:>5}")
        print(f"{lead:>4}  " + "  ".join(cells) + ("  FAIL" if faults else ""))

    # change of outcome with the lead
    for name in names:
        outcomes = [symbols.get(name, (None, "none"))[1] for _, symbols, _ in verdicts]
        steps = [f"{verdicts[i][0]}" for i in range(1, len(outcomes)) if outcomes[i] != outcomes[i - 1]]
        print(f"{name}: {outcomes[0]} at {args.first}" + (f", changes at lead {', '.join(steps)}" if steps else
                                                         ", no change"))

    failed = [(lead, faults) for lead, _, faults in verdicts if faults]
    for lead, faults in failed:
        print(f"lead {lead}: " + "; ".join(faults))
    seconds = time.time() - started
    if failed:
        print(f"COMMIT SWEEP FAIL: {len(failed)} of {len(verdicts)} leads in {seconds:.0f} s")
        sys.exit(1)
    print(f"COMMIT SWEEP PASS: {len(verdicts)} leads in {seconds:.0f} s")


if __name__ == "__main__":
    main()
