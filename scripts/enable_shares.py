"""Hold share of every register group of the netlist with enables, over the workload bench."""

import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT_CLOCKS = ("clk_fast", "clk_half", "clk_quarter", "apb_pclk")
EXCLUDED_SOURCES = ("clock_reset.sv", "cdc_sync.sv", "reset_sync.sv")
MODEL_FILES = ["tb/models/asap7_cells.sv", "tb/models/sram_models.sv"]
LARGE_GROUP = 16
TABLE_GROUP = 8

# The valid or strobe signal that qualifies the data of each register with no enable in a group of LARGE_GROUP
# or more, read from the RTL, by the register's name. It is the condition under which the register's load
# matters, sampled at the loading edge. A name@k term is the net's value k edges of the group's clock earlier.
# None where nothing qualifies the data.
BUTTERFLY30 = "u_ifft30/u_butterfly/twiddle_load"
BUTTERFLY15 = "u_ifft15/u_butterfly/valid"
VALID_SIGNALS = {
    # grid captures, loaded at the divided edge that ends a read
    "u_grid_bank30/drain_rdata": "drain30_read_ce",
    "u_grid_bank15/drain_rdata": "drain15_read_ce",
    "u_grid_bank30/fill_rdata": "fill30_ce & ~fill30_we",
    "u_grid_bank15/fill_rdata": "fill15_ce & ~fill15_we",

    # drains, the AC1 register for both words and the AC0 register for the first
    "u_drain30/ac1_i": "drain30_read_ce@1",
    "u_drain30/ac1_q": "drain30_read_ce@1",
    "u_drain15/ac1_i": "drain15_read_ce@1",
    "u_drain15/ac1_q": "drain15_read_ce@1",
    "u_drain15/ac0_i": "drain15_read_ce@1 & drain15_read_ce@2",
    "u_drain15/ac0_q": "drain15_read_ce@1 & drain15_read_ce@2",

    # half-band filters, the first one's delay line behind its RTL gate
    "u_hb1/line[0]": "hb1_line_enable",
    "u_hb1/line[1]": "hb1_line_enable",
    "u_hb1/line[2]": "hb1_line_enable",
    "u_hb1/pre[0]": "u_hb1/stage_pre",
    "u_hb1/pre[1]": "u_hb1/stage_pre",
    "u_hb1/pre[2]": "u_hb1/stage_pre",
    "u_hb1/pre[3]": "u_hb1/stage_pre",
    "u_hb1/pre[4]": "u_hb1/stage_pre",
    "u_hb1/pre[5]": "u_hb1/stage_pre",
    "u_hb1/accumulated": "u_hb1/stage_product",
    "u_hb2/pre[0]": "u_hb2/stage_pre",
    "u_hb2/accumulated": "u_hb2/stage_product",

    # 1024-point butterfly, one a cycle, where twiddle_load is tag[3].valid
    "u_ifft30/tag[0]": None,
    "u_ifft30/top_input": BUTTERFLY30,
    "u_ifft30/u_butterfly/digits_s1": BUTTERFLY30 + "@1",
    "u_ifft30/u_butterfly/sum_i_s1": BUTTERFLY30 + "@1",
    "u_ifft30/u_butterfly/sum_q_s1": BUTTERFLY30 + "@1",
    "u_ifft30/u_butterfly/diff_i_s1": BUTTERFLY30 + "@1",
    "u_ifft30/u_butterfly/diff_q_s1": BUTTERFLY30 + "@1",
    "u_ifft30/u_butterfly/sum_out": BUTTERFLY30 + "@2",
    "u_ifft30/u_butterfly/u_multiplier/g_output[0].sum_row": BUTTERFLY30 + "@2",
    "u_ifft30/u_butterfly/u_multiplier/g_output[0].carry_row": BUTTERFLY30 + "@2",
    "u_ifft30/u_butterfly/u_multiplier/g_output[1].sum_row": BUTTERFLY30 + "@2",
    "u_ifft30/u_butterfly/u_multiplier/g_output[1].carry_row": BUTTERFLY30 + "@2",
    "u_ifft30/u_butterfly/u_multiplier/product": BUTTERFLY30 + "@3",

    # 512-point butterfly, one every second cycle, I in the cycle after valid and Q in the next
    "u_ifft15/tag[0]": None,
    "u_ifft15/top_input": "u_ifft15/u_butterfly/twiddle_load",
    "u_ifft15/u_butterfly/digits_s1": f"{BUTTERFLY15} | {BUTTERFLY15}@1",
    "u_ifft15/u_butterfly/g_shared_digits.digits_i_by_q_next": BUTTERFLY15,
    "u_ifft15/u_butterfly/g_shared_digits.digits_q_by_q_next": BUTTERFLY15,
    "u_ifft15/u_butterfly/sum_out": BUTTERFLY15 + "@1",
    "u_ifft15/u_butterfly/u_multiplier/g_output[0].sum_row": f"{BUTTERFLY15}@1 | {BUTTERFLY15}@2",
    "u_ifft15/u_butterfly/u_multiplier/g_output[0].carry_row": f"{BUTTERFLY15}@1 | {BUTTERFLY15}@2",
    "u_ifft15/u_butterfly/u_multiplier/product": f"{BUTTERFLY15}@2 | {BUTTERFLY15}@3",
    "u_ifft15/u_butterfly/u_multiplier/g_shared_output.product_first": BUTTERFLY15 + "@3",

    # 30 kHz rotation, AC0 in the valid cycle and AC1 in the next
    "u_rotator30/g_pipelined.held": "d30_valid",
    "u_rotator30/g_pipelined.sum_i": "d30_valid | u_rotator30/g_pipelined.second",
    "u_rotator30/g_pipelined.sum_q": "d30_valid | u_rotator30/g_pipelined.second",
    "u_rotator30/rot_data": "u_rotator30/g_pipelined.second | u_rotator30/g_pipelined.second@1",
    "u_combiner/combined": "rot30_valid | rot30_valid@1",
    "u_combiner/combined_ac0": "rot30_valid@1",

    # serial multiplier, APB read data, CORDIC angle table
    "u_serial_mac/sum": "u_serial_mac/busy",
    "u_apb_regs/apb_prdata": "u_apb_regs/register_access | u_apb_regs/request_done | u_apb_regs/request_refused",
    # state[2] is ROTATE in the one-hot code that synthesis gives the CORDIC's state machine.
    "u_cordic/(memory read register)": "u_cordic/take | u_cordic/state[2]",

    # reset age of the divider stop, shifted every fast cycle
    "u_clock_reset/reset_age": None,
}

REGISTER_TYPE = re.compile(r"\$_(FF|DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR|SR)"
                           r"_([NP01]*)_$")
BIT_SUFFIX = re.compile(r"\[\d+\]$")


def fail(message):
    sys.exit(f"ENABLE SHARES FAIL: {message}")


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def workload_bench():
    """The bench's files and the plusargs of its workload run, as sign-off runs it from design.json."""
    path = os.path.join(ROOT, "design.json")
    try:
        with open(path) as handle:
            design = json.load(handle)
        files = design["bench"]["files"]
        runs = [run for run in design["bench"]["plusargs"] if "+test=workload" in run.split()]
        periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_fast"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the bench from {path}: {error}")
    if len(runs) != 1 or len(periods) != 1:
        fail(f"{path} has {len(runs)} workload runs and {len(periods)} periods of clk_fast")
    return files, ["+verilator+seed+1"] + runs[0].split() + [f"+period_ns={periods[0]:g}"]


def location(source):
    """The first RTL file and line of a src attribute, rtl/nco_mixer.sv:120."""
    for part in (source or "").split("|"):
        found = re.match(r"(rtl/[^:]+):(\d+)", part)
        if found:
            return f"{found.group(1)}:{found.group(2)}"
    return ""


def depth(name):
    return name.count("/")


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        module = design.get("modules", {}).get(top)
        if not module or "cells" not in module or "netnames" not in module:
            fail(f"{path} has no module {top} with cells and nets")
        self.cells = module["cells"]
        self.wires = module["netnames"]
        self.ports = module.get("ports", {})

        # names of each bit
        self.names = collections.defaultdict(list)
        for name, wire in self.wires.items():
            for index, bit in enumerate(wire["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index))

        # drivers and loads
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                for bit in cell["connections"].get(pin, []):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = (None, name)

    def public(self, bit):
        return [(name, index) for name, index in self.names.get(bit, []) if not self.wires[name]["hide_name"]]

    def bit_name(self, name, index):
        wire = self.wires[name]
        if len(wire["bits"]) == 1 and not wire.get("offset", 0):
            return name
        offset = wire.get("offset", 0)
        position = offset + len(wire["bits"]) - 1 - index if wire.get("upto") else offset + index
        return f"{name}[{position}]"

    def reference(self, bit):
        """The bit as Verilog of the written netlist, which keeps every name (write_verilog -norename), and its name."""
        if bit in ("0", "1"):
            return "1'b" + bit, ""
        if not isinstance(bit, int):
            fail(f"a monitored bit is {bit}")
        choices = self.public(bit) or self.names.get(bit)
        if not choices:
            fail(f"bit {bit} has no net name")
        name, index = sorted(choices, key=lambda choice: (len(choice[0]), choice))[0]
        full = self.bit_name(name, index)
        return "\\" + name + " " + full[len(name):], full

    def net_name(self, bit, driver_first=True):
        """A public name of the bit: the one that names its driving cell, else the deepest, else the shortest."""
        choices = self.public(bit)
        if not choices:
            return ""
        cell = self.driver.get(bit, (None, None))[0] or ""

        def rank(choice):
            name = self.bit_name(*choice)
            named = driver_first and (cell.startswith(name + "$") or cell.startswith(choice[0] + "$"))
            return (not named, -depth(name), len(name), name)
        return self.bit_name(*sorted(choices, key=rank)[0])

    def clock_name(self, bit):
        """The shallowest public name of a clock net, the name that the constraints use."""
        choices = self.public(bit)
        if not choices:
            return ""
        names = [self.bit_name(*choice) for choice in choices]
        return sorted(names, key=lambda name: (depth(name), len(name), name))[0]

    def source(self, cell_name):
        return location(self.cells[cell_name].get("attributes", {}).get("src"))

    def fan_in_sources(self, bit, limit=3):
        """RTL locations of the nearest cells with a src attribute behind a bit."""
        found, seen, frontier = [], {bit}, [bit]
        while frontier and not found:
            following = []
            for each in frontier:
                cell = self.driver.get(each, (None, None))[0]
                if cell is None:
                    continue
                place = self.source(cell)
                if place:
                    found.append(place)
                    continue
                for pin, direction in self.cells[cell]["port_directions"].items():
                    if direction == "input" and pin not in ("C", "CLK"):
                        for upstream in self.cells[cell]["connections"][pin]:
                            if isinstance(upstream, int) and upstream not in seen:
                                seen.add(upstream)
                                following.append(upstream)
            frontier = following
        return sorted(set(found))[:limit]

    def expression(self, bit, levels=3):
        """The bit as an expression of named nets, if a small one exists."""
        name = self.net_name(bit)
        if name:
            return name
        if bit in ("0", "1"):
            return bit
        cell = self.driver.get(bit, (None, None))[0]
        if cell is None or levels == 0:
            return None
        kind = self.cells[cell]["type"]
        pins = self.cells[cell]["connections"]
        operators = {"$_AND_": "&", "$_OR_": "|", "$_XOR_": "^"}
        if kind in operators:
            left = self.expression(pins["A"][0], levels - 1)
            right = self.expression(pins["B"][0], levels - 1)
            if left and right:
                return f"({left} {operators[kind]} {right})"
        if kind == "$_NOT_":
            inner = self.expression(pins["A"][0], levels - 1)
            if inner:
                return "~" + inner
        return None


def register_type(kind):
    """Enable polarity ('P', 'N' or None) and sync reset (polarity, value or None) of a fine-grained register."""
    found = REGISTER_TYPE.match(kind)
    if not found:
        return None
    family, letters = found.groups()
    if family in ("DLATCH", "DLATCHSR", "SR"):
        fail(f"latch or set-reset cell {kind} in the netlist")
    if family in ("SDFFE", "SDFFCE"):
        fail(f"{kind} has a synchronous reset and an enable that fold_reset_enables did not fold")
    if family not in ("DFF", "DFFE", "SDFF"):
        fail(f"register type {kind} is not handled")
    if letters[0] != "P":
        fail(f"{kind} is clocked on the falling edge")
    if family == "DFFE":
        return letters[-1], None
    if family == "SDFF":
        return None, (letters[1], letters[2])
    return None, None


def register_name(netlist, name, cell):
    """The RTL register's base name: its cell's name, else its output's name, else the memory it reads."""
    if not cell["hide_name"]:
        return BIT_SUFFIX.sub("", name.split("$", 1)[0])
    output = netlist.net_name(cell["connections"]["Q"][0], driver_first=False)
    if output:
        return BIT_SUFFIX.sub("", output)

    # A read register that memory mapping made keeps the memory's path in its internal net names.
    for pin in ("Q", "D"):
        for hidden, _ in netlist.names.get(cell["connections"][pin][0], []):
            found = re.search(r"\\([A-Za-z_][^$\\]*)", hidden)
            if found and re.search(r"\$rd(reg|mux)\[", hidden):
                return found.group(1).rstrip("/") + "/(memory read register)"
    fail(f"register {name} has no name")


def unit_of(register):
    return register.split("/", 1)[0] if "/" in register else "fhc_slice"


def collect(netlist):
    """Register groups by clock and enable, and registers with no enable by clock and name."""
    registers = []
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind.startswith("$") and not kind.startswith("$_"):
            fail(f"cell {name} of type {kind} is not a fine-grained cell")
        typed = register_type(kind)
        if typed is None:
            continue
        pins = cell["connections"]
        for pin in ("C", "D", "Q"):
            if len(pins.get(pin, [])) != 1:
                fail(f"register {name} has no single {pin} pin")
        registers.append((name, cell, typed))
    if not registers:
        fail("no registers in the netlist")

    groups = {}
    for name, cell, (polarity, reset) in registers:
        pins = cell["connections"]
        clock = pins["C"][0]
        base = register_name(netlist, name, cell)
        source = cell.get("attributes", {}).get("src", "")
        excluded = any(part in source for part in EXCLUDED_SOURCES)
        if polarity:
            key = ("enable", clock, excluded, pins["E"][0], polarity)
        else:
            key = ("no_enable", clock, excluded, base)
        group = groups.setdefault(key, {"cells": [], "bases": collections.Counter(), "next": [], "output": []})
        group["cells"].append(name)
        group["bases"][base] += 1
        if not polarity:
            data = netlist.reference(pins["D"][0])[0]
            if reset:
                active = netlist.reference(pins["R"][0])[0]
                active = active if reset[0] == "P" else f"~{active}"
                data = f"({active} ? 1'b{reset[1]} : {data})"
            group["next"].append(data)
            group["output"].append(netlist.reference(pins["Q"][0])[0])
    return registers, groups


def clock_domain(netlist, bit):
    """Root clock of a clock net and the RTL clock gate in between, if any."""
    gate = ""
    for _ in range(8):
        name = netlist.clock_name(bit)
        cell = netlist.driver.get(bit, (None, None))[0]
        if cell is not None and netlist.cells[cell]["type"].startswith("ICG"):
            gate = gate or cell
            bit = netlist.cells[cell]["connections"]["CLK"][0]
            continue
        if name in ROOT_CLOCKS:
            return name, gate
        fail(f"clock net {name or bit} reaches no root clock ({', '.join(ROOT_CLOCKS)})")
    fail(f"clock net {bit} passes more than eight gates")


def describe(netlist, groups):
    rows = []
    for key, group in groups.items():
        kind, clock, excluded = key[:3]
        root, gate = clock_domain(netlist, clock)
        registers = sorted(group["bases"])
        units = collections.Counter()
        for base, count in group["bases"].items():
            units[unit_of(base)] += count
        size = len(group["cells"])
        row = {
            "clock": netlist.clock_name(clock),
            "domain": gate or root,
            "root_clock": root,
            "unit": ", ".join(unit for unit, _ in units.most_common()),
            "size": size,
            "registers": registers,
            "enable": "",
            "enable_source": "",
            "enable_net": "",
            "enable_expression": "",
            "excluded": excluded,
            "kind": kind,
            "edges": None,
            "enabled_edges": None,
            "hold_share": None,
            "root_hold_share": None,
            "repeat_share": None,
            "valid_signal": None,
            "valid_low_share": None,
        }
        row["_clock"] = netlist.reference(clock)[0]
        if kind == "enable":
            enable, polarity = key[3:]
            if not isinstance(enable, int):
                fail(f"group of {registers[0]} has the constant enable {enable}")
            reference, row["enable_net"] = netlist.reference(enable)
            row["_enable"] = reference if polarity == "P" else f"~{reference}"
            cell = netlist.driver.get(enable, (None, None))[0]
            place = netlist.source(cell) if cell else ""
            row["enable_source"] = place or "fan-in " + ", ".join(netlist.fan_in_sources(enable))
            name = netlist.net_name(enable)
            if not name:
                row["enable_expression"] = netlist.expression(enable) or ""
            row["enable"] = name or row["enable_source"]
            if polarity == "N":
                row["enable"] = "~" + row["enable"]
        else:
            row["_same"] = "({" + ", ".join(group["next"]) + "} == {" + ", ".join(group["output"]) + "})"
        rows.append(row)
    rows.sort(key=lambda row: (-row["size"], row["kind"], row["domain"], row["enable"], row["registers"]))
    return rows


def valid_terms(expression):
    """The tokens of a valid expression: operators, and (name, delay) for each net."""
    tokens = []
    for token in re.findall(r"~|&|\||\(|\)|[^\s~&|()]+", expression):
        if token in "~&|()":
            tokens.append(token)
            continue
        name, _, delay = token.partition("@")
        if delay and not delay.isdigit():
            fail(f"valid term {token} has no whole number of edges after @")
        tokens.append((name, int(delay or 0)))
    return tokens


def assign_valid_signals(netlist, rows):
    public = {}
    for name, wire in netlist.wires.items():
        if not wire["hide_name"]:
            for index, bit in enumerate(wire["bits"]):
                public[netlist.bit_name(name, index)] = bit
    for row in rows:
        if row["kind"] != "no_enable" or row["size"] < LARGE_GROUP:
            continue
        register = row["registers"][0]
        if register not in VALID_SIGNALS:
            fail(f"no valid signal named for the {row['size']} registers {register} on {row['clock']} "
                 f"(VALID_SIGNALS)")
        valid = VALID_SIGNALS[register]
        row["valid_signal"] = valid or "none"
        if not valid:
            continue
        row["_valid"] = []
        for token in valid_terms(valid):
            if isinstance(token, tuple):
                name, delay = token
                if name not in public or not isinstance(public[name], int):
                    fail(f"valid signal {name} of {register} is not a net of the netlist")
                token = (netlist.reference(public[name])[0], delay)
            row["_valid"].append(token)
    named = {row["registers"][0] for row in rows if row["valid_signal"]}
    unused = sorted(set(VALID_SIGNALS) - named)
    if unused:
        fail(f"valid signals named for registers in no group of {LARGE_GROUP} or more with no enable: " +
             ", ".join(unused))


def declared_names(path):
    """Every name that the written netlist declares."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    declared = set()
    for found in re.finditer(r"^\s*(?:wire|reg|input|output|inout)\b[^;]*?(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M):
        declared.add(found.group(1).lstrip("\\"))
    if not declared:
        fail(f"{path} declares no nets")
    return declared


def monitor_source(rows, path, top):
    """A module bound into the netlist that counts, at each rising edge of a group's clock, the edges with its
    enable high, with every register loading its own value, and with its valid signal high."""
    clocks = {}
    for row in rows:
        clocks.setdefault(row["_clock"], []).append(row)
    ports, body, report, connections = [], [], [], []
    for index, (clock, members) in enumerate(sorted(clocks.items())):
        sampled, terms, depths, valids = [], [], {}, []
        for row in members:
            row["_slot"] = (index, len(sampled))
            sampled.append(row["_enable"] if row["kind"] == "enable" else row["_same"])
            if "_valid" not in row:
                continue
            text = []
            for token in row["_valid"]:
                if not isinstance(token, tuple):
                    text.append(token)
                    continue
                reference, delay = token
                if reference not in terms:
                    terms.append(reference)
                term = terms.index(reference)
                depths[term] = max(depths.get(term, 0), delay)
                text.append(f"term_{index}[{term}]" if not delay else f"past_{index}_{term}[{delay}]")
            row["_valid_slot"] = (index, len(valids))
            valids.append(" ".join(text))
        ports.append(f"  input logic clock_{index},\n  input logic [{len(sampled) - 1}:0] sampled_{index}")
        connections.append(f"  .clock_{index}({clock}),\n  .sampled_{index}({{{', '.join(reversed(sampled))}}})")
        body += [
            f"  longint edges_{index} = 0;",
            f"  longint high_{index} [{len(sampled)}];",
            f"  initial for (int slot = 0; slot < {len(sampled)}; slot++) high_{index}[slot] = 0;",
            f"  always @(posedge clock_{index}) begin",
            f"    edges_{index} <= edges_{index} + 1;",
            f"    for (int slot = 0; slot < {len(sampled)}; slot++)",
            f"      if (sampled_{index}[slot])",
            f"        high_{index}[slot] <= high_{index}[slot] + 1;",
            "  end",
        ]
        report += [
            f"    $fdisplay(file, \"clock {index} %0d\", edges_{index});",
            f"    for (int slot = 0; slot < {len(sampled)}; slot++)",
            f"      $fdisplay(file, \"high {index} %0d %0d\", slot, high_{index}[slot]);",
        ]
        if not valids:
            continue

        # valid signals, with their values at earlier edges
        ports.append(f"  input logic [{len(terms) - 1}:0] term_{index}")
        connections.append(f"  .term_{index}({{" + ", ".join(reversed(terms)) + "})")
        for term, depth in sorted(depths.items()):
            if not depth:
                continue
            shifted = f"term_{index}[{term}]"
            if depth > 1:
                shifted = f"{{past_{index}_{term}[{depth - 1}:1], {shifted}}}"
            body += [
                f"  logic [{depth}:1] past_{index}_{term} = '0;",
                f"  always @(posedge clock_{index}) past_{index}_{term} <= {shifted};",
            ]
        body += [
            f"  logic [{len(valids) - 1}:0] valid_{index};",
            f"  assign valid_{index} = {{" + ", ".join(f"({text})" for text in reversed(valids)) + "};",
            f"  longint valid_high_{index} [{len(valids)}];",
            f"  initial for (int slot = 0; slot < {len(valids)}; slot++) valid_high_{index}[slot] = 0;",
            f"  always @(posedge clock_{index})",
            f"    for (int slot = 0; slot < {len(valids)}; slot++)",
            f"      if (valid_{index}[slot])",
            f"        valid_high_{index}[slot] <= valid_high_{index}[slot] + 1;",
        ]
        report += [
            f"    for (int slot = 0; slot < {len(valids)}; slot++)",
            f"      $fdisplay(file, \"valid {index} %0d %0d\", slot, valid_high_{index}[slot]);",
        ]
    lines = ["module enable_monitor (", ",\n".join(ports), ");"] + body + [
        "  final begin",
        "    int file;",
        "    string path;",
        "    if (!$value$plusargs(\"enable_counts=%s\", path))",
        "      path = \"enable_counts.txt\";",
        "    file = $fopen(path, \"w\");",
    ] + report + [
        "    $fclose(file);",
        "  end",
        "endmodule",
        "",
        f"bind {top} enable_monitor monitor (",
        ",\n".join(connections),
        ");",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(clocks)


def check_references(rows, declared):
    for row in rows:
        for key in ("_clock", "_enable", "_same", "_valid"):
            text = row.get(key, "")
            if key == "_valid":
                text = " ".join(token[0] for token in text if isinstance(token, tuple))
            for name in re.findall(r"\\(\S+)", text):
                if name not in declared:
                    what = {"_clock": "clock", "_enable": "enable", "_same": "register", "_valid": "valid"}[key]
                    fail(f"{what} net {name} of the group {row['enable'] or row['registers'][0]} on "
                         f"{row['clock']} is not in the netlist")


def simulate(netlist_path, monitor, work, case, threads):
    bench, arguments = workload_bench()
    obj = os.path.join(work, "obj")
    binary = os.path.join(obj, "bench")
    build = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps", "-O2",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
             "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "fhc_slice_tb",
             "--prefix", "Vbench", "-o", "bench", "--Mdir", obj, os.path.abspath(netlist_path), monitor]
    build += [os.path.join(ROOT, name) for name in MODEL_FILES + bench]
    make = ["make", "-s", "-C", obj, "-f", "Vbench.mk", f"-j{threads}", "OPT_FAST=-O2", "OPT_GLOBAL=-O2", "OBJCACHE="]

    # The build is kept while the commands and the sources are unchanged, so that another case runs at once.
    digest = hashlib.sha256("\n".join(build + make).encode())
    for path in build:
        if path.endswith((".v", ".sv")):
            with open(path, "rb") as handle:
                digest.update(handle.read())
    stamp = os.path.join(work, "build.sha256")
    started = time.time()
    if not (os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest()):
        if os.path.exists(stamp):
            os.remove(stamp)
        run(build, os.path.join(work, "verilate.log"))
        run(make, os.path.join(work, "build.log"))
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())
    built = time.time()

    # The bench reads tests/cases/workload/ from where it runs.
    place = os.path.join(work, "run")
    cases = os.path.join(place, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    link = os.path.join(cases, "workload")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(case), link)
    name = os.path.basename(os.path.normpath(case))
    counts = os.path.join(work, name + ".counts")
    if os.path.exists(counts):
        os.remove(counts)
    log = os.path.join(work, name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run([binary] + arguments + [f"+enable_counts={counts}"], cwd=place,
                                stdout=handle, stderr=subprocess.STDOUT)
    finished = time.time()
    with open(log) as handle:
        text = handle.read()
    lines = text.splitlines()
    if result.returncode or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        verdict = [line for line in lines if line.startswith(("BENCH", "ERROR"))][:5]
        fail(f"the workload run did not pass (exit {result.returncode}): " + ("; ".join(verdict) or "no verdict") +
             f", see {log}")
    cycles = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
    if not cycles:
        fail(f"the workload run gave no cycle count, see {log}")
    print(f"workload run passed: build {built - started:.0f} s, simulation {finished - built:.0f} s")
    return counts, int(cycles.group(1))


def read_counts(path, rows, clocks):
    edges, high, valid = {}, {}, {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "clock":
                    edges[int(fields[1])] = int(fields[2])
                elif fields[0] in ("high", "valid"):
                    (high if fields[0] == "high" else valid)[(int(fields[1]), int(fields[2]))] = int(fields[3])
                else:
                    raise ValueError(line)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the monitor's counts {path}: {error}")
    if len(edges) != clocks:
        fail(f"the monitor counted {len(edges)} clocks of {clocks}")
    for row in rows:
        clock, slot = row["_slot"]
        if (clock, slot) not in high:
            fail(f"no count for the group {row['enable'] or row['registers'][0]} on {row['clock']}")
        row["edges"] = edges[clock]
        if not row["edges"]:
            fail(f"no rising edge of {row['clock']} for the group {row['enable'] or row['registers'][0]}")
        if row["kind"] == "enable":
            row["enabled_edges"] = high[(clock, slot)]
            row["hold_share"] = 1.0 - row["enabled_edges"] / row["edges"]
        else:
            row["repeat_share"] = high[(clock, slot)] / row["edges"]
        if "_valid_slot" in row:
            if row["_valid_slot"] not in valid:
                fail(f"no count for the valid signal of {row['registers'][0]} on {row['clock']}")
            row["valid_low_share"] = 1.0 - valid[row["_valid_slot"]] / row["edges"]

    # Behind a gate of the RTL a clock edge is a root edge with the gate open, so the root's edges give the share
    # of all edges at which the register holds.
    root_edges = {row["clock"]: row["edges"] for row in rows if row["clock"] == row["root_clock"]}
    for row in rows:
        if row["root_clock"] not in root_edges:
            fail(f"no group on {row['root_clock']}, the root of {row['clock']}")
        loads = row["enabled_edges"] if row["kind"] == "enable" else row["edges"]
        row["root_hold_share"] = 1.0 - loads / root_edges[row["root_clock"]]
    return edges


def percent(value):
    return "" if value is None else f"{100 * value:.1f}"


def write_table(rows, path, minimum, source, case, cycles):
    header = ("Size", "Domain", "Unit", "Enable or registers", "Hold (%)", "Root hold (%)", "Value repeat (%)",
              "Valid signal", "Valid low (%)", "Excluded")
    table = []
    for row in rows:
        if row["size"] < minimum:
            continue
        if row["kind"] == "enable":
            what = row["enable"] + (f" = {row['enable_expression']}" if row["enable_expression"] else "")
        else:
            what = "no enable: " + ", ".join(row["registers"])
        root_hold = percent(row["root_hold_share"]) if row["domain"] != row["root_clock"] else ""
        table.append((str(row["size"]), row["domain"], row["unit"], what, percent(row["hold_share"]), root_hold,
                      percent(row["repeat_share"]), row["valid_signal"] or "", percent(row["valid_low_share"]),
                      "yes" if row["excluded"] else ""))
    widths = [max(len(line[column]) for line in table + [header]) for column in range(len(header))]
    with open(path, "w") as handle:
        legend = (f"Register groups of {minimum} or more in {source}, over the workload bench of the case {case} "
                  f"({cycles + 1} rising edges of clk_fast). The hold share is the share of the clock's rising edges "
                  "at which the group's enable is low. Behind a clock gate of the RTL, the root hold share is the "
                  "share of the root clock's edges at which the register holds, by the gate or by its enable. A group "
                  "with no enable loads at every edge of its clock, and its value repeat is the share of edges at "
                  "which each of its registers loads the value that it holds, which is not a hold share. The valid "
                  "low share is the share of edges at which the signal that qualifies the group's data is low, "
                  "name@k being the net's value k edges earlier.")
        handle.write(textwrap.fill(legend, 116) + "\n\n")
        for line in [header, tuple("-" * width for width in widths)] + table:
            handle.write("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="the netlist with enables, written by scripts/enable_netlist.tcl")
    parser.add_argument("--netlist", help="its Verilog, enables.v beside the json by default")
    parser.add_argument("--top", default=os.environ.get("DESIGN_TOP", "fhc_slice"))
    parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", "workload"),
                        help="the workload case folder")
    parser.add_argument("--work", help="the folder for the simulation, beside the json by default")
    parser.add_argument("--output", help="the table as JSON, enable_shares.json beside the json by default")
    parser.add_argument("--threads", type=int, default=4, help="jobs of the C++ build")
    parser.add_argument("--table-size", type=int, default=TABLE_GROUP, help="smallest group in the text table")
    args = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(args.json))
    netlist_path = args.netlist or os.path.join(folder, "enables.v")
    work = os.path.abspath(args.work or os.path.join(folder, "simulation"))
    output = args.output or os.path.join(folder, "enable_shares.json")
    for path in (netlist_path, os.path.join(args.case, "meta.hex")):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(work, exist_ok=True)
    table = os.path.splitext(output)[0] + ".txt"
    for path in (output, table):
        if os.path.exists(path):
            os.remove(path)

    # groups
    netlist = Netlist(args.json, args.top)
    registers, groups = collect(netlist)
    rows = describe(netlist, groups)
    assign_valid_signals(netlist, rows)
    check_references(rows, declared_names(netlist_path))
    enabled = sum(row["size"] for row in rows if row["kind"] == "enable")
    print(f"{len(registers)} registers: {enabled} in {sum(row['kind'] == 'enable' for row in rows)} enable groups, "
          f"{len(registers) - enabled} with no enable in {sum(row['kind'] == 'no_enable' for row in rows)} groups")

    # workload
    monitor = os.path.join(work, "enable_monitor.sv")
    clocks = monitor_source(rows, monitor, args.top)
    counts, cycles = simulate(netlist_path, monitor, work, args.case, args.threads)
    edges = read_counts(counts, rows, clocks)
    fast = [row["edges"] for row in rows if row["clock"] == "clk_fast"]
    if not fast:
        fail("no group on clk_fast, whose edges are held against the bench's cycle count")
    if fast[0] != cycles + 1:
        fail(f"the monitor counted {fast[0]} edges of clk_fast, the bench {cycles + 1}")

    # outputs
    keys = ["clock", "domain", "root_clock", "unit", "size", "registers", "enable", "enable_source", "enable_net",
            "enable_expression", "excluded", "kind", "edges", "enabled_edges", "hold_share", "root_hold_share",
            "repeat_share", "valid_signal", "valid_low_share"]
    with open(output, "w") as handle:
        json.dump([{key: row[key] for key in keys} for row in rows], handle, indent=1)
        handle.write("\n")
    write_table(rows, table, args.table_size, os.path.relpath(netlist_path, ROOT), os.path.relpath(args.case, ROOT),
                cycles)
    print(f"{len(rows)} groups on {len(edges)} clocks: {output}, {table} (groups of {args.table_size} or more)")


if __name__ == "__main__":
    main()
