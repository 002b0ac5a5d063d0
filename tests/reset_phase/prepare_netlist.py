"""Simulation copy of a routed netlist and models of its cells built on the kit's RVT Verilog models."""

import argparse
import glob
import os
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")
MACRO_PINS = {"clk": "input", "ce_in": "input", "we_in": "input", "addr_in": "input", "wd_in": "input",
              "rd_out": "output"}

# Flip-flops change their outputs this long after the clock edge, and a flip-flop that drives a clock
# changes them earlier, so that a divided clock edge reaches its registers before any data launched at
# the same fast edge. Clock trees and gates stay at zero delay, so that a tree's depth never decides
# which value a register takes.
LAUNCH_PS = 20
CLOCK_SOURCE_LAUNCH_PS = 10


def fail(message):
    print("RESET PHASE GL FAIL: " + message)
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def read_kit(kit_dir):
    """Port directions of every kit cell, and whether it holds state."""
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        fail("no kit Verilog models in " + kit_dir)
    cells = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for name, ports, body in MODULE.findall(text):
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in ports.split(",")]
            kind = "comb"
            if "altos_latch" in body and name.startswith("ICG"):
                kind = "gate"
            elif "altos_dff" in body or "altos_latch" in body:
                kind = "state"
            cells[name] = (order, directions, kind)
    return files, cells


def read_instances(path):
    """Netlist text without the cells that have no connections, and every connected instance."""
    with open(path) as handle:
        text = handle.read()
    header_end = text.find(";", text.find("module")) + 1
    body_end = text.rfind("endmodule")
    kept = [text[:header_end]]
    instances = []
    empty = 0
    for statement in text[header_end:body_end].split(";"):
        stripped = statement.strip()
        if not stripped:
            continue
        first = stripped.split()[0]
        if first in ("input", "output", "inout", "wire", "reg", "assign"):
            kept.append(statement + ";")
            continue
        match = STATEMENT.match(stripped)
        if not match:
            fail("unreadable statement in the netlist: " + stripped[:120])
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        if not pins:
            empty += 1
            continue
        instances.append((match.group(1), match.group(2), pins, len(kept)))
        kept.append(statement + ";")
    kept.append("\n" + text[body_end:])
    return kept, instances, empty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms",
                                                      "asap7", "verilog", "stdcell"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    kit_files, kit = read_kit(arguments.kit)
    kept, instances, empty = read_instances(arguments.netlist)

    # cell kinds
    models = {}
    for cell, _, _, _ in instances:
        if cell in models:
            continue
        if cell.startswith("fakeram"):
            models[cell] = None
            continue
        match = CELL.match(cell)
        if not match:
            fail("cell " + cell + " is neither a kit cell nor a memory")
        if match.group(2) == "R":
            fail(f"RVT cell {cell} would take the place of the kit's own model")
        kit_name = match.group(1) + KIT_SUFFIX
        if kit_name not in kit:
            fail(f"no kit model {kit_name} for {cell}")
        models[cell] = kit_name

    def direction(cell, pin):
        if models[cell] is None:
            return MACRO_PINS.get(pin)
        return kit[models[cell]][1].get(pin)

    def kind(cell):
        return "macro" if models[cell] is None else kit[models[cell]][2]

    # clock sources
    drivers = {}
    for index, (cell, name, pins, _) in enumerate(instances):
        for pin, net in pins.items():
            if direction(cell, pin) == "output":
                drivers[net] = index
    clock_pins = {"state": ("CLK",), "gate": ("CLK",), "macro": ("clk",)}
    pending = [pins[pin] for cell, _, pins, _ in instances for pin in clock_pins.get(kind(cell), ()) if pin in pins]
    seen = set()
    sources = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        index = drivers[net]
        cell, _, pins, _ = instances[index]
        if kind(cell) == "state":
            sources.add(index)
        elif kind(cell) == "gate":
            pending.append(pins["CLK"])
        elif kind(cell) == "comb":
            pending.extend(net for pin, net in pins.items() if direction(cell, pin) == "input")
    if not sources:
        fail("no flip-flop drives a clock pin, so the netlist has no divider")
    for index in sorted(sources):
        cell, name, _, line = instances[index]
        kept[line] = kept[line].replace(cell, f"{cell} #(.LAUNCH_PS({CLOCK_SOURCE_LAUNCH_PS}))", 1)
        print(f"clock source {clean(name)} ({cell}) launches after {CLOCK_SOURCE_LAUNCH_PS} ps")

    netlist = os.path.join(arguments.work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        handle.write("\n".join(kept))

    # Each cell of the netlist becomes a module of its own name around the kit's RVT model of that function.
    cells_path = os.path.join(arguments.work, "cells.v")
    with open(cells_path, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        for cell in sorted(c for c in models if models[c]):
            order, directions, cell_kind = kit[models[cell]]
            handle.write(f"module {cell} ({', '.join(order)});\n")
            if cell_kind == "state":
                handle.write(f"  parameter LAUNCH_PS = {LAUNCH_PS};\n")
            for port in order:
                handle.write(f"  {directions[port]} {port};\n")
            connections = []
            for port in order:
                if cell_kind == "state" and directions[port] == "output":
                    handle.write(f"  wire {port}_now;\n")
                    connections.append(f".{port}({port}_now)")
                else:
                    connections.append(f".{port}({port})")
            handle.write(f"  {models[cell]} kit_cell ({', '.join(connections)});\n")
            if cell_kind == "state":
                for port in order:
                    if directions[port] == "output":
                        handle.write(f"  assign #(LAUNCH_PS) {port} = {port}_now;\n")
            handle.write("endmodule\n\n")

    with open(os.path.join(arguments.work, "kit_models.f"), "w") as handle:
        handle.write("\n".join(kit_files) + "\n")
    counts = {}
    for cell, _, _, _ in instances:
        counts[kind(cell)] = counts.get(kind(cell), 0) + 1
    print(f"netlist {arguments.netlist}: {len(instances)} cells ({counts.get('state', 0)} flip-flops, "
          f"{counts.get('gate', 0)} clock gates, {counts.get('macro', 0)} memories), {empty} without connections "
          f"left out, {len(sources)} clock sources")


if __name__ == "__main__":
    main()
