"""Power baseline of one or two sign-off reports, as a reStructuredText table for runs/."""
import argparse
import collections
import csv
import hashlib
import json
import math
import os
import re
import sys
import textwrap
import tomllib

FIGURES = [
    ("power_mw", "Total"),
    ("macro_power_mw", "Memories"),
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Registers"),
    ("combinational_power_mw", "Combinational"),
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
THRESHOLDS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# Top-level cells by the names that the flow gives them, in order of matching
FLOW_CLASSES = [
    (r"clkgate_(memory|split)_", "clock gate copies"),
    (r"clk", "clock tree buffers"),
    (r"(hold\d+$|eco_hold_)", "hold buffers"),
    (r"(place|fanout|wire|load_slew|max_length|rebuffer|clone|split|select_|eco_slew_)\d*", "repair buffers"),
    (r"(input|output)\d+$", "port buffers"),
    (r"scan_", "scan logic"),
    (r"spare_", "spare cells"),
    (r"(TAP_|PHY_|FILLER)", "fill, tap and end cells"),
]
TOP_LEVEL = "top level (fhc_slice)"
UNATTRIBUTED = "synthesized logic, unit not found"

SYNTHESIZED = re.compile(r"_\d+_$")
ANONYMOUS_NET = re.compile(r"_\d+_$|net\d+$|clknet_|eco_|select_|spare_|scan_out")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PINS = {"A", "B", "C", "D", "E", "A1", "A2", "A3", "A4", "B1", "B2", "B3", "C1", "C2", "CI", "CLK", "SE", "SI",
              "ENA", "RESETN", "SETN", "S", "clk", "we_in", "ce_in", "addr_in", "wd_in", "w_mask_in"}
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")

# Clock cells by the names that the flow gives them, with the part of the network that each name stands for
CLOCK_NAMES = [
    (r"clkbuf_port_", "port buffer", "trunk"),
    (r"clkbuf_root_", "root buffer", "trunk"),
    (r"clkbuf_mux_", "buffer after the mux", "trunk"),
    (r"clkdelay_", "delay buffers at the top node", "trunk"),
    (r"clktop_", "top tree", "trunk"),
    (r"clkrep_", "top-tree repeaters", "trunk"),
    (r"clkbuf_leaf_", "builder's leaf buffers", "leaf nets"),
    (r"clkbuf_\d", "builder's tree buffers", "trunk"),
    (r"clktap_", "taps", "trunk"),
    (r"clkfree_", "free-branch buffers", "trunk"),
    (r"clkleaf_", "leaf buffers", "leaf nets"),
    (r"clkmem_", "memory clock buffers", "leaf nets"),
    (r"clkbal_[1-9]_", "delay buffers of the tree stage", None),
    (r"clkbal_", "delay buffers of the clock balance", None),
    (r"clkfix_", "clock repair repeaters", None),
    (r"clkload", "builder's dummy loads", None),
]
GATE_COPY = re.compile(r"clkgate_(memory|split)_")
CLOCK_KINDS = ["port buffer", "root buffer", "divider register", "cells between the divider and the mux", "clock mux",
               "buffer after the mux", "delay buffers at the top node", "top tree", "top-tree repeaters",
               "builder's tree buffers", "taps", "delay buffers of the tree stage",
               "delay buffers of the clock balance", "free-branch buffers", "clock gates",
               "gate copies", "leaf buffers", "builder's leaf buffers", "memory clock buffers",
               "clock repair repeaters", "builder's dummy loads", "other cells"]
PARTS = ["trunk", "branches", "leaf nets"]
NET_COLUMNS = ["net", "type", "driver", "loads", "wire_um"]


def fail(message):
    sys.exit(f"POWER BASELINE FAIL: {message}")


def shown_path(path, report_folder):
    """A path as the checkout names it, inside this one or in the build folder that holds the report."""
    full = os.path.abspath(path)
    root = os.getcwd() + os.sep
    if full.startswith(root):
        return full[len(root):]
    build = os.path.dirname(os.path.dirname(os.path.abspath(report_folder))) + os.sep
    if full.startswith(build):
        return "build/" + full[len(build):]
    return os.path.basename(full)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def close(value, reference):
    return math.isclose(value, reference, rel_tol=1e-9, abs_tol=1e-9)


# sign-off report

def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no report.json in {folder}")
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not power or "figures" not in power:
        fail(f"{path} has no power check with figures")
    figures = {}
    for key, _ in FIGURES + [("workload_ns", "")]:
        entry = power["figures"].get(key)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            fail(f"{path} has no figure {key} in checks.power")
        figures[key] = float(entry["value"])
    total = [item for item in power.get("items", []) if item.get("name") == "total"]
    match = re.search(r"on the run (.+), mode (\S+), corner (\S+)$", total[0]["text"]) if total else None
    if not match:
        fail(f"{path} states no workload and corner in checks.power's item 'total'")
    return {
        "name": report.get("name", "?"),
        "verdict": report.get("verdict", "?"),
        "figures": figures,
        "workload": match.group(1),
        "mode": match.group(2),
        "corner": match.group(3),
        "notes": power.get("notes", []),
        "line": total[0]["text"],
    }


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no instance table {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            fail(f"{path} does not begin with the columns {' '.join(COLUMNS)}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number} has {len(fields)} fields: {fields}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} has a power that is not a number: {fields}")
            if not close(values[3], sum(values[:3])):
                fail(f"{path} line {number}: total is not internal plus switching plus leakage")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_activity(path, wanted):
    """Toggle rate and static probability of the wanted pins, named as the activity file names them."""
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    found = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: cannot read '{line.strip()}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in wanted:
                found[name] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail(f"{path} has no activity for {len(missing)} pins, for example {missing[0]}")
    return found


def read_macro_power(path):
    if not os.path.isfile(path):
        fail(f"no limits file {path}")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    table = limits.get("power", {}).get("macro_mw")
    if not table:
        fail(f"{path} sets no power.macro_mw")
    return {name: float(value) for name, value in table.items()}


# netlist

def read_netlist(path):
    """Instances of a flat Verilog netlist as master and the nets on each pin."""
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, and a flat netlist holds one")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    statement = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^(){}\s]*)\s*\)", re.S)
    instances = {}
    for text_part in body.split(";"):
        text_part = text_part.strip()
        if not text_part or text_part.startswith(("wire ", "input ", "output ", "inout ")):
            continue
        match = statement.match(text_part)
        if not match:
            fail(f"{path}: cannot read the statement '{text_part[:120]}'")
        master, name, pins = match.groups()
        pins_found = {}
        for pin in connection.finditer(pins):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [net.strip().lstrip("\\").strip() for net in value[1:-1].split(",")]
            else:
                nets = [value.lstrip("\\")] if value else []
            if pin.group(1) not in OUTPUT_PINS | INPUT_PINS:
                fail(f"{path}: pin {pin.group(1)} of {master} is of no known direction")
            pins_found[pin.group(1)] = nets
        instances[name.lstrip("\\")] = (master, pins_found)
    return instances


def connectivity(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return drivers, loads


# unit of each instance

def flow_class(name):
    for pattern, label in FLOW_CLASSES:
        if re.match(pattern, name):
            return label
    return None


def attribute(instances, drivers, loads):
    # Synthesis flattens before mapping, so the mapped cells have numbered names. Each takes its unit from the
    # names of the nets and cells around it, in the order that the table's text gives.
    unit = {}
    for name in instances:
        if "/" in name:
            unit[name] = name.split("/", 1)[0]
    pending = []
    for name, (_, pins) in instances.items():
        if "/" in name or not SYNTHESIZED.match(name):
            continue
        outputs = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
        hierarchical = [net.split("/", 1)[0] for net in outputs if "/" in net]
        if hierarchical:
            unit[name] = collections.Counter(hierarchical).most_common(1)[0][0]
        elif any(not ANONYMOUS_NET.match(net) for net in outputs):
            unit[name] = TOP_LEVEL
        else:
            pending.append(name)

    def reached(name):
        seen = set()
        found = []
        stack = [name]
        while stack:
            current = stack.pop()
            for pin, nets in instances[current][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    for load, _ in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if flow_class(load) in ("repair buffers", "hold buffers", "port buffers"):
                            stack.append(load)
                        else:
                            found.append(load)
        return found

    def feeding(name):
        return [drivers[net] for pin, nets in instances[name][1].items() if pin not in OUTPUT_PINS
                for net in nets if net in drivers]

    for neighbours in (reached, feeding):
        changed = True
        while changed and pending:
            changed = False
            left = []
            for name in pending:
                votes = collections.Counter(unit[other] for other in neighbours(name) if other in unit)
                if votes:
                    unit[name] = votes.most_common(1)[0][0]
                    changed = True
                else:
                    left.append(name)
            pending = left
    for name in pending:
        unit[name] = UNATTRIBUTED
    return unit


def row_label(name, unit):
    if name in unit:
        return unit[name]
    return flow_class(name) or "other top-level cells"


# clock gates

def register_groups(instances, loads):
    """Registers and memories behind each clock gate, through the leaf buffers of the clock tree."""
    groups = []
    for name, (master, pins) in instances.items():
        if not master.startswith("ICG"):
            continue
        if "GCLK" not in pins or "ENA" not in pins:
            if name.startswith("spare_"):
                groups.append({"gate": name, "registers": [], "memories": [], "other": []})
                continue
            fail(f"clock gate {name} has no GCLK or ENA connection")
        registers = []
        memories = []
        other = []
        stack = list(pins["GCLK"])
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                load_master, load_pins = instances[load]
                if CLOCK_BUFFER.match(load_master) and pin == "A":
                    stack.extend(load_pins.get("Y", []))
                elif REGISTER.match(load_master) and pin == "CLK":
                    registers.append(load)
                elif pin == "clk":
                    memories.append(load)
                else:
                    other.append(f"{load}/{pin}")
        groups.append({"gate": name, "registers": registers, "memories": memories, "other": other})
    return groups


def enable_source(net, instances, drivers):
    """The net behind the buffers that repair put on a clock gate's enable."""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        master, pins = instances[drivers[net]]
        if not master.startswith(("BUF", "HB")) or "A" not in pins:
            break
        net = pins["A"][0]
    return net


# clock network

def read_groups(path):
    """The report's own grouping of cells into clock network and registers, the last line of a cell deciding."""
    if not os.path.isfile(path):
        fail(f"no clock group list {path}")
    with open(path) as handle:
        text = handle.read()
    if "SCRIPT FINISHED" not in text:
        fail(f"{path} did not finish")
    groups = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M)}
    if "clock" not in groups.values():
        fail(f"{path} puts no cell in the clock group")
    return groups


def read_clocks(path):
    """The report's clocks as (name, ports or pins, source), the source of a generated clock being a cell's pin."""
    if not os.path.isfile(path):
        fail(f"no constraints {path}")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    clocks = re.findall(r"^create_(?:generated_)?clock -name (\S+) .*\[get_(ports|pins) \{(\S+)\}\]\s*$", text, re.M)
    if not any(kind == "ports" for _, kind, _ in clocks):
        fail(f"{path} creates no clock on a port")
    return clocks


def read_nets(path):
    """Driver, loads and routed length of each net, as scripts/database_nets.py reads them from the database."""
    if not os.path.isfile(path):
        fail(f"no net table {path}")
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("# database "):
            fail(f"{path} names no database on its first line")
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != NET_COLUMNS:
            fail(f"{path} does not have the columns {' '.join(NET_COLUMNS)}")
        nets = {}
        for fields in reader:
            if len(fields) != len(NET_COLUMNS):
                fail(f"{path} has a line of {len(fields)} fields: {fields}")
            nets[fields[0]] = (fields[1], fields[2], int(fields[3]), float(fields[4]))
    return first[len("# database "):].strip(), nets


def trace_clocks(instances, drivers, loads, clocks):
    """Clock cells and clock pins reached from the clock sources, each clock cell with its clock, role and parent."""
    generated = {source.rsplit("/", 1)[0]: name for name, kind, source in clocks if kind == "pins"}
    cells = {}
    sinks = {}
    pending = [(source, name, None, False) for name, kind, source in clocks if kind == "ports"]
    reached = set()
    while pending:
        net, clock, parent, gated = pending.pop()
        if net in reached:
            fail(f"net {net} is reached twice in the clock network")
        reached.add(net)
        for load, pin in loads.get(net, []):
            master, pins = instances[load]
            if (REGISTER.match(master) and pin == "CLK") or pin == "clk":
                sinks[load] = {"clock": clock, "gated": gated, "parent": parent, "memory": pin == "clk"}
                continue
            if load in generated:
                role, carried, outputs = "mux", generated[load], pins.get("Y", [])
            elif master.startswith("ICG") and pin == "CLK":
                role, carried, outputs = "gate", clock, pins.get("GCLK", [])
            elif CLOCK_BUFFER.match(master) and pin == "A":
                role, carried, outputs = "buffer", clock, pins.get("Y", [])
            else:
                fail(f"clock {clock} reaches {load}/{pin} ({master}), which is neither a clock cell nor a clock pin")
            if load in cells:
                fail(f"{load} is reached twice in the clock network")
            cells[load] = {"clock": carried, "role": role, "parent": parent, "gated": gated or role == "gate",
                           "input": net, "outputs": outputs}
            pending.extend((output, carried, load, gated or role == "gate") for output in outputs)

    # The divider register and the cells after it feed the mux on another pin than the master clock, so they are
    # found by walking back from the mux.
    for mux, clock in generated.items():
        if mux not in cells:
            fail(f"{mux}, the source of {clock}, is not reached from a clock port")
        chains = []
        for pin, nets in instances[mux][1].items():
            if pin in OUTPUT_PINS or nets == [cells[mux]["input"]]:
                continue
            chain = []
            net = nets[0] if nets else None
            while net in drivers:
                cell = drivers[net]
                master, pins = instances[cell]
                inputs = [other for name, found in pins.items() if name not in OUTPUT_PINS for other in found]
                chain.append((cell, net, inputs))
                if REGISTER.match(master):
                    chains.append(chain)
                    break
                if not CLOCK_BUFFER.match(master) or len(inputs) != 1:
                    break
                net = inputs[0]
        if len(chains) != 1:
            fail(f"{len(chains)} registers drive the clock mux {mux} of {clock} through buffers and inverters, "
                 "and a divider has one")
        register = chains[0][-1][0]
        if register not in sinks or sinks[register]["memory"]:
            fail(f"the divider register {register} of {clock} is not clocked from a clock source")
        clocked = sinks[register]["clock"]
        parent = sinks.pop(register)["parent"]
        for cell, output, inputs in reversed(chains[0]):
            cells[cell] = {"clock": clock, "role": "divider", "parent": parent, "gated": False,
                           "input": instances[cell][1]["CLK"][0] if cell == register else inputs[0],
                           "outputs": [output]}
            parent = cell
        cells[register]["clocked_by"] = clocked

    # part of the network
    def is_end(load):
        return load in sinks or (load in cells and cells[load]["role"] == "buffer" and not cells[load]["outputs"])

    for name, cell in cells.items():
        below = [load for net in cell["outputs"] for load, _ in loads.get(net, [])]
        if cell["role"] in ("divider", "mux"):
            cell["part"] = "trunk"
        elif cell["role"] == "gate":
            cell["part"] = "branches"
        elif below and all(is_end(load) for load in below) and any(load in sinks for load in below):
            cell["part"] = "leaf nets"
        elif below:
            cell["part"] = "branches" if cell["gated"] else "trunk"
    for cell in cells.values():
        if "part" not in cell:
            parent = cells.get(cell["parent"])
            cell["part"] = parent["part"] if parent else "trunk"
    return cells, sinks, reached


def clock_kind(name, cell, master):
    if cell["role"] == "divider":
        return "divider register" if REGISTER.match(master) else "cells between the divider and the mux"
    if cell["role"] == "mux":
        return "clock mux"
    if cell["role"] == "gate":
        return "gate copies" if GATE_COPY.match(name) else "clock gates"
    for pattern, kind, _ in CLOCK_NAMES:
        if re.match(pattern, name):
            return kind
    return "other cells"


# tables

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def cells_left(count):
    return {0: "No cell was", 1: "One cell was"}.get(count, f"{count:,} cells were")


def count_text(count, noun):
    return f"one {noun}" if count == 1 else f"{count:,} {noun}s"


def idle_text(gates):
    spares = sum(1 for gate in gates if gate.startswith("spare_"))
    return " (all of them spares)" if gates and spares == len(gates) else f" ({spares} of them spares)"


def unit_text(group):
    unit = f"``{group['unit']}``" if group["unit"].startswith("u_") else group["unit"]
    return unit if group["units"] <= 1 else f"{unit} and {group['units'] - 1} more"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


class Column:
    def __init__(self, label, run, folder, netlist, nets, macro_power):
        self.label = label
        self.run = run
        self.folder = folder
        self.netlist = netlist
        self.report = read_report(folder)
        self.rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.macro_power = macro_power
        self.reconcile()
        self.instances = read_netlist(netlist)
        self.netlist_digest = digest(netlist)
        # A netlist written for simulation leaves out the fill, tap and end cells.
        cells = {row[0]: row[1] for row in self.rows if not row[1].startswith(PHYSICAL_ONLY)}
        netlist_cells = {name: master for name, (master, _) in self.instances.items()
                         if not master.startswith(PHYSICAL_ONLY)}
        if cells != netlist_cells:
            differ = sorted(set(cells.items()) ^ set(netlist_cells.items()))
            fail(f"{shown_path(netlist, folder)} and the report's instance table differ in {len(differ)} instances "
                 f"or masters (for example {differ[0][0]} {differ[0][1]}), so it is not the netlist of report "
                 f"{self.report['name']}")
        drivers, loads = connectivity(self.instances)
        self.unit = attribute(self.instances, drivers, loads)
        self.sum_by_unit()
        self.sum_by_threshold()
        self.check_tables()
        self.gate_table(drivers, loads)
        self.clock_network(drivers, loads, nets)

    def macro_added(self, cell):
        return self.macro_power.get(cell, 0.0) * 1e-3

    def is_macro(self, cell):
        return cell in self.macro_power

    def sum_by_unit(self):
        self.by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for name, cell, internal, switching, leakage, total in self.rows:
            entry = self.by_unit[row_label(name, self.unit)]
            added = self.macro_added(cell)
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += added
            entry[5] += total + added
        self.synthesized = sum(1 for name in self.instances if SYNTHESIZED.match(name))
        self.unattributed = self.by_unit.get(UNATTRIBUTED, [0])[0]
        self.others = sorted(name for name, *_ in self.rows if row_label(name, self.unit) == "other top-level cells")

    def sum_by_threshold(self):
        self.by_threshold = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for name, cell, internal, switching, leakage, total in self.rows:
            if self.is_macro(cell):
                label = "memories"
            elif cell.startswith(PHYSICAL_ONLY):
                label = "fill, tap and end cells"
            else:
                label = next((vt for suffix, vt in THRESHOLDS.items() if cell.endswith(suffix)), None)
                if label is None:
                    fail(f"cell {cell} of {name} is neither a memory of power.macro_mw nor of a known threshold")
            added = self.macro_added(cell)
            entry = self.by_threshold[label]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += added
            entry[5] += total + added

    def reconcile(self):
        """The instance table's sums against the report's own figures, which must agree to rounding."""
        figures = self.report["figures"]
        added = [self.macro_added(row[1]) for row in self.rows]
        pairs = [
            ("internal_power_mw", figures["internal_power_mw"], sum(row[2] for row in self.rows)),
            ("switching_power_mw", figures["switching_power_mw"], sum(row[3] for row in self.rows)),
            ("leakage_power_mw", figures["leakage_power_mw"], sum(row[4] for row in self.rows)),
            ("macro_power_mw", figures["macro_power_mw"],
             sum(row[5] + extra for row, extra in zip(self.rows, added) if self.is_macro(row[1]))),
            ("clock, sequential and combinational power_mw",
             figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"],
             sum(row[5] for row in self.rows if not self.is_macro(row[1]))),
            ("power_mw", figures["power_mw"], sum(row[5] + extra for row, extra in zip(self.rows, added))),
        ]
        wrong = [f"{key} is {reference:.6f} mW in the report and {value * 1e3:.6f} mW in power/instances.tsv "
                 f"({value * 1e3 - reference:+.2e} mW)"
                 for key, reference, value in pairs if not close(value * 1e3, reference)]
        if wrong:
            fail(f"report {self.report['name']} does not match its instance table:\n  " + "\n  ".join(wrong))
        self.worst_difference = max(abs(value * 1e3 - reference) for _, reference, value in pairs)

    def check_tables(self):
        for table in (self.by_unit, self.by_threshold):
            if not close(sum(entry[5] for entry in table.values()) * 1e3, self.report["figures"]["power_mw"]):
                fail(f"the rows of a table of report {self.report['name']} do not add up to power_mw")

    def unit_of(self, names):
        units = collections.Counter(self.unit.get(name, TOP_LEVEL) for name in names)
        return {"unit": units.most_common(1)[0][0], "units": len(units)}

    def gate_table(self, drivers, loads):
        groups = register_groups(self.instances, loads)
        used = [group for group in groups if group["registers"] or group["memories"]]
        activity = read_activity(os.path.join(self.folder, "activity", "activity.tcl"),
                                 {group["gate"].replace("/", ".") + pin for group in used for pin in (".ENA", ".SE")})
        families = collections.defaultdict(list)
        for group in used:
            name = group["gate"].replace("/", ".")
            group["toggle_rate"], group["enable"] = activity[name + ".ENA"]
            group["scan_enable"] = activity[name + ".SE"][1]
            group.update(self.unit_of(group["registers"] or group["memories"]))
            source = enable_source(self.instances[group["gate"]][1]["ENA"][0], self.instances, drivers)
            families[source].append(group)

        # Clock preparation copies a large gate once for each cluster of its registers and each memory behind it,
        # and the copies share the original's enable through repair buffers, so the enable's source names the
        # family.
        self.families = []
        for members in families.values():
            originals = sorted(group["gate"] for group in members if not group["gate"].startswith("clkgate_"))
            name = originals[0] if len(originals) == 1 else sorted(group["gate"] for group in members)[0]
            for group in members:
                group["family"] = name
            registers = [register for group in members for register in group["registers"]]
            memories = [memory for group in members for memory in group["memories"]]
            self.families.append({
                "gate": name,
                "copies": len(members),
                "registers": len(registers),
                "memories": len(memories),
                "hold": [1 - group["enable"] for group in members],
                **self.unit_of(registers or memories),
            })
        self.families.sort(key=lambda family: (-family["registers"], -family["memories"], family["gate"]))
        self.other_sinks = sorted(sink for group in used for sink in group["other"])
        self.gates = used
        self.idle_gates = [group["gate"] for group in groups if not group["registers"] and not group["memories"]]
        self.largest = sorted((group for group in used if group["registers"]),
                              key=lambda group: (-len(group["registers"]), group["gate"]))[:10]

    def clock_network(self, drivers, loads, nets_path):
        power = {row[0]: row for row in self.rows}
        groups = read_groups(os.path.join(self.folder, "power", "clocks.log"))
        clocks = read_clocks(os.path.join(self.folder, "power", "mode.sdc"))
        self.clocks = [name for name, _, _ in clocks]
        cells, sinks, reached = trace_clocks(self.instances, drivers, loads, clocks)
        self.clock_sources = clocks
        self.traced = cells
        self.traced_sinks = sinks

        def group(name):
            return "memory" if self.is_macro(power[name][1]) else groups.get(name, "logic")
        self.report_group = group

        # against the report's own groups
        missing = sorted(name for name in power if group(name) == "clock" and name not in cells)
        if missing:
            fail(f"report {self.report['name']} counts {count_text(len(missing), 'cell')} in its clock network "
                 f"that the trace from the clock sources does not reach, for example {', '.join(missing[:5])}")
        strays = sorted(f"{name} ({group(name)})" for name, cell in cells.items()
                        if group(name) != "clock" and cell["role"] != "divider")
        if strays:
            fail(f"the trace reaches {count_text(len(strays), 'cell')} that report {self.report['name']} does not "
                 f"count in its clock network, for example {', '.join(strays[:5])}")
        wrong = sorted(f"{name} ({group(name)})" for name, sink in sinks.items()
                       if group(name) != ("memory" if sink["memory"] else "sequential"))
        if wrong:
            fail(f"the trace ends at the clock pins of {count_text(len(wrong), 'cell')} that report "
                 f"{self.report['name']} counts neither as registers nor as memories, for example "
                 f"{', '.join(wrong[:5])}")

        self.database, nets = read_nets(nets_path)
        if not os.path.isfile(self.database):
            fail(f"no database {self.database}, which {nets_path} was read from")
        self.database_digest = digest(self.database)

        # clock cells by clock, part and kind
        self.clock_cells = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        self.clock_masters = collections.defaultdict(lambda: [0, 0.0])
        self.outside = collections.defaultdict(lambda: [0, 0.0])
        self.misplaced = []
        self.unnamed = []
        for name, cell in cells.items():
            master = self.instances[name][0]
            kind = clock_kind(name, cell, master)
            if kind == "other cells":
                self.unnamed.append(name)
            *_, internal, switching, leakage, total = power[name]
            entry = self.clock_cells[(cell["clock"], cell["part"], kind)]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
            entry[5] += sum(nets[output][3] for output in cell["outputs"] if output in nets)
            self.clock_masters[master][0] += 1
            self.clock_masters[master][1] += total
            if group(name) != "clock":
                self.outside[(kind, group(name))][0] += 1
                self.outside[(kind, group(name))][1] += total
            expected = next((part for pattern, _, part in CLOCK_NAMES if re.match(pattern, name)), None)
            if expected and expected != cell["part"]:
                self.misplaced.append(f"{name} ({cell['part']})")
        self.flow_named = sum(1 for name in cells if row_label(name, self.unit) == "clock tree buffers")
        self.flow_row = self.by_unit.get("clock tree buffers", [0])[0]
        network = (sum(entry[4] for entry in self.clock_cells.values())
                   - sum(entry[1] for entry in self.outside.values()))
        if not close(network * 1e3, self.report["figures"]["clock_power_mw"]):
            fail(f"the clock network rows of report {self.report['name']} add up to {network * 1e3:.6f} mW without the "
                 f"divider cells, and clock_power_mw is {self.report['figures']['clock_power_mw']:.6f} mW")

        # registers by unit, gated or not, and those whose clock pin is tied
        self.registers = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
        self.register_clock = collections.defaultdict(float)
        self.sinks = collections.Counter()
        for name, sink in sinks.items():
            self.sinks[(sink["clock"], "memories" if sink["memory"] else "gated" if sink["gated"] else "ungated")] += 1
        for name, row in power.items():
            if group(name) != "sequential":
                continue
            if name in sinks:
                label = row_label(name, self.unit)
                gated = sinks[name]["gated"]
            elif name in cells:
                label = "divider registers"
                gated = False
            else:
                net = self.instances[name][1].get("CLK", [None])[0]
                if not self.instances.get(drivers.get(net), ("",))[0].startswith("TIE"):
                    fail(f"register {name} of report {self.report['name']} has its clock pin on {net}, which the "
                         "trace from the clock sources does not reach and no tie cell drives")
                label = "clock pin tied"
                gated = False
            entry = self.registers[label]
            entry[0 if gated else 2] += 1
            entry[1 if gated else 3] += row[5]
            if name in sinks:
                self.register_clock[(sinks[name]["clock"], gated)] += row[5]
        registers = sum(entry[1] + entry[3] for entry in self.registers.values())
        if not close(registers * 1e3, self.report["figures"]["sequential_power_mw"]):
            fail(f"the register rows of report {self.report['name']} add up to {registers * 1e3:.6f} mW, and "
                 f"sequential_power_mw is {self.report['figures']['sequential_power_mw']:.6f} mW")

        # against the database
        for net in sorted(reached | {output for cell in cells.values() for output in cell["outputs"]}):
            found = nets.get(net)
            driver = drivers.get(net, net)
            if found is None or found[1] != driver or found[2] != len(loads.get(net, [])):
                seen = f"driven by {found[1]} with {count_text(found[2], 'load')}" if found else "missing"
                fail(f"the clock net {net} is {seen} in {self.database} and driven by {driver} with "
                     f"{count_text(len(loads.get(net, [])), 'load')} in {shown_path(self.netlist, self.folder)}, so "
                     "the two are not one layout")


# enable groups of the workload

ENABLE_FIELDS = {"clock": str, "domain": str, "root_clock": str, "unit": str, "size": int, "registers": list,
                 "enable": str, "excluded": bool, "kind": str, "edges": int}
SHARES = ("hold_share", "root_hold_share", "repeat_share", "valid_low_share")
LISTED_ENABLE = 8
LISTED_PLAIN = 16
GATE_COPY_REGISTERS = 24
GATE_KINDS = ("clock gates", "gate copies")
DELAY_KINDS = ["delay buffers at the top node", "delay buffers of the tree stage", "delay buffers of the clock balance"]
SLVT = next(suffix for suffix, vt in THRESHOLDS.items() if vt == "SLVT")
MEASURES = {
    "M1": "clock gates in synthesis for the enable groups on a root clock",
    "M2": "nested enables of the groups behind the RTL's clock gates",
    "M3": "RTL enables from the valid signals of the groups with no enable",
    "M4": "fewer delay buffers in the designed clock trees",
    "M5": "SLVT data gates back to LVT",
}


def group_label(group):
    return group["enable"] or ", ".join(group["registers"][:2])


def read_enables(path):
    if not os.path.isfile(path):
        fail(f"no enable shares {path}, which make enable-shares writes")
    try:
        with open(path) as handle:
            groups = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the enable shares {path}: {error}")
    if not isinstance(groups, list) or not groups or not all(isinstance(group, dict) for group in groups):
        fail(f"{path} is not a list of register groups")
    for number, group in enumerate(groups, start=1):
        for key, kind in ENABLE_FIELDS.items():
            value = group.get(key)
            if not isinstance(value, kind) or (kind is int and isinstance(value, bool)):
                fail(f"group {number} of {path} has no {key} of type {kind.__name__}")
        name = f"the group {group_label(group)} on {group['clock']} in {path}"
        if group["kind"] not in ("enable", "no_enable") or group["size"] < 1 or not group["registers"]:
            fail(f"{name} is of kind {group['kind']} with {group['size']} registers")
        if group["edges"] <= 0:
            fail(f"{name} has {group['edges']} edges, so its shares are not measured")
        for key in SHARES:
            value = group.get(key)
            if value is not None and (not isinstance(value, (int, float)) or not 0 <= value <= 1):
                fail(f"{name} has the {key} {value}, which is not a share")
        if group.get("root_hold_share") is None:
            fail(f"{name} has no root_hold_share")
        if group["kind"] == "enable":
            enabled = group.get("enabled_edges")
            if not isinstance(enabled, int) or not 0 <= enabled <= group["edges"]:
                fail(f"{name} has {enabled} enabled edges of {group['edges']}")
            if group.get("hold_share") is None or not close(group["hold_share"], 1 - enabled / group["edges"]):
                fail(f"the hold share of {name} does not match its edge counts")
    return groups


class Measures:
    """Expected saving of each candidate measure, from one report and the enable groups of the same design."""

    def __init__(self, column, path, groups, clock_gate_min):
        self.column = column
        self.path = path
        self.digest = digest(path)
        self.minimum = clock_gate_min
        self.groups = groups
        name = column.report["name"]

        # report clock of each root clock, by its name or by the port that it is created on
        clocks = {}
        for clock, kind, source in column.clock_sources:
            clocks[clock] = clock
            if kind == "ports":
                clocks[source] = clock
        self.root_edges = {group["root_clock"]: group["edges"] for group in self.groups
                           if group["clock"] == group["root_clock"]}
        for group in self.groups:
            label = f"the group {group_label(group)} on {group['clock']}"
            if group["root_clock"] not in self.root_edges:
                fail(f"{label} has the root clock {group['root_clock']}, on which {path} has no group")
            if group["root_clock"] not in clocks:
                known = ", ".join(clock if kind == "pins" else f"{clock} on {source}"
                                  for clock, kind, source in column.clock_sources)
                fail(f"the domain {group['domain']} of {label} has the root clock {group['root_clock']}, which is "
                     f"unknown to report {name} (clocks {known})")
            group["report_clock"] = clocks[group["root_clock"]]
            group["gated"] = group["domain"] != group["root_clock"]
            cell = column.traced.get(group["domain"])
            if group["gated"] and (cell is None or cell["role"] != "gate" or cell["clock"] != group["report_clock"]):
                fail(f"the domain {group['domain']} of {label} is unknown to report {name}, which has no clock gate "
                     f"of that name on {group['report_clock']}")
        self.clock_edges = {clocks[root]: edges for root, edges in self.root_edges.items()}

        # registers of each clock in both, the divider registers on the clock that drives them
        traced = collections.Counter(sink["clock"] for sink in column.traced_sinks.values() if not sink["memory"])
        traced.update(cell["clocked_by"] for cell in column.traced.values() if "clocked_by" in cell)
        grouped = collections.Counter()
        for group in self.groups:
            grouped[group["report_clock"]] += group["size"]
        if grouped != traced:
            differ = ", ".join(f"{clock} {grouped[clock]:,} and {traced[clock]:,}"
                               for clock in sorted(set(grouped) | set(traced)) if grouped[clock] != traced[clock])
            fail(f"the groups of {path} and report {name} hold different numbers of registers ({differ}), so they "
                 "are not of one design")

        self.per_clock()
        self.gate_power()
        self.per_group()
        self.delay_buffers()
        self.slvt_gates()

    def per_clock(self):
        """Mean ungated register and the leaf nets' share of each clock pin, by clock."""
        column = self.column
        self.clocks = {}
        for clock in column.clocks:
            ungated = column.sinks[(clock, "ungated")]
            own = column.register_clock[(clock, False)]
            leaves = sum(entry[4] for key, entry in column.clock_cells.items()
                         if key[0] == clock and key[1] == "leaf nets")
            pins = sum(1 for sink in column.traced_sinks.values()
                       if (column.traced.get(sink["parent"]) or {}).get("part") == "leaf nets"
                       and column.traced[sink["parent"]]["clock"] == clock)
            self.clocks[clock] = {
                "ungated": ungated, "own": own, "leaves": leaves, "pins": pins,
                "register": own / ungated + leaves / pins if ungated and pins else None,
            }

    def gate_power(self):
        """A gate copy's power by clock, from the report's clock gate rows, or scaled from the slowest gated clock."""
        column = self.column
        rows = {}
        for clock in column.clocks:
            entries = [entry for key, entry in column.clock_cells.items() if key[0] == clock and key[2] in GATE_KINDS]
            rows[clock] = (sum(entry[0] for entry in entries), sum(entry[4] for entry in entries))
        gated = [clock for clock in column.clocks if rows[clock][0] and clock in self.clock_edges]
        if not gated:
            fail(f"report {column.report['name']} has no clock gate on a clock of {self.path}, from which to take "
                 "a gate copy's power")
        self.reference = min(gated, key=lambda clock: self.clock_edges[clock])
        reference = rows[self.reference][1] / rows[self.reference][0]
        self.gates = {}
        for clock in column.clocks:
            count, total = rows[clock]
            if count:
                self.gates[clock] = {"count": count, "total": total, "copy": total / count, "scaled": False}
            elif clock in self.clock_edges:
                scale = self.clock_edges[clock] / self.clock_edges[self.reference]
                self.gates[clock] = {"count": 0, "total": 0.0, "copy": reference * scale, "scaled": True}

    def per_group(self):
        column = self.column
        name = column.report["name"]
        self.gate_hold = {}
        for group in self.groups:
            label = f"the group {group_label(group)} on {group['clock']}"
            unit = group["unit"].split(", ")[0]
            group["report_unit"] = TOP_LEVEL if unit == "fhc_slice" else unit
            if group["gated"]:
                count, power = column.registers.get(group["report_unit"], [0, 0.0])[:2]
                group["register_power"] = power / count if count else None
                if group["register_power"] is None:
                    fail(f"the domain {group['domain']} of {label} has no per-register power: report {name} has no "
                         f"register of {group['report_unit']} behind a clock gate")
                gate_hold = 1 - group["edges"] / self.root_edges[group["root_clock"]]
                if self.gate_hold.setdefault(group["domain"], gate_hold) != gate_hold:
                    fail(f"the groups behind {group['domain']} differ in their clock's edges")
            else:
                group["register_power"] = self.clocks[group["report_clock"]]["register"]
                if group["register_power"] is None:
                    fail(f"the domain {group['domain']} of {label} has no per-register power: clock "
                         f"{group['report_clock']} of report {name} has no ungated register or no clock pin on "
                         "its leaf nets")

            # measure of the group
            group["measure"] = None
            group["saving"] = None
            if group["excluded"]:
                continue
            size = group["size"]
            if group["kind"] == "enable" and size >= self.minimum and not group["gated"]:
                gate = self.gates.get(group["report_clock"])
                group["measure"] = "M1"
                group["held"] = size * group["register_power"] * group["hold_share"]
                group["copies"] = math.ceil(size / GATE_COPY_REGISTERS)
                group["gate_power"] = group["copies"] * gate["copy"]
                group["saving"] = group["held"] - group["gate_power"]
            elif group["kind"] == "enable" and size >= self.minimum:
                gate_hold = self.gate_hold[group["domain"]]
                share = (group["root_hold_share"] - gate_hold) / (1 - gate_hold)
                if not math.isclose(share, group["hold_share"], abs_tol=1e-9):
                    fail(f"{label} holds for {100 * share:.3f}% of its gate's open time by its root hold share and "
                         f"for {100 * group['hold_share']:.3f}% by its hold share")
                group["measure"] = "M2"
                group["open_hold"] = share
                group["saving"] = size * group["register_power"] * share
            elif group["kind"] == "no_enable" and group.get("valid_low_share") is not None:
                group["measure"] = "M3"
                group["saving"] = size * group["register_power"] * group["valid_low_share"]

        self.listed = [group for group in self.groups
                       if group["size"] >= (LISTED_ENABLE if group["kind"] == "enable" else LISTED_PLAIN)
                       or group["measure"]]
        self.listed.sort(key=lambda group: (group["excluded"], group["saving"] is None, -(group["saving"] or 0),
                                            -group["size"], group_label(group)))
        self.saving = {}
        for measure in ("M1", "M2", "M3"):
            self.saving[measure] = sum(group["saving"] for group in self.groups if group["measure"] == measure)

    def delay_buffers(self):
        self.delays = collections.defaultdict(lambda: [0, 0.0])
        for (clock, _, kind), entry in self.column.clock_cells.items():
            if kind in DELAY_KINDS:
                self.delays[(clock, kind)][0] += entry[0]
                self.delays[(clock, kind)][1] += entry[4]
        self.saving["M4"] = sum(total for _, total in self.delays.values())

    def slvt_gates(self):
        column = self.column
        self.slvt = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for name, cell, _, _, leakage, total in column.rows:
            if not cell.endswith(SLVT) or cell.startswith(PHYSICAL_ONLY):
                continue
            if name in column.traced or column.report_group(name) == "clock":
                label = "clock network"
            elif flow_class(name) == "spare cells":
                label = "spare cells"
            elif cell.startswith("ICG"):
                label = "clock gates"
            elif REGISTER.match(cell) or column.report_group(name) == "sequential":
                label = "registers"
            else:
                label = "data gates"
            entry = self.slvt[label]
            entry[0] += 1
            entry[1] += leakage
            entry[2] += total
        self.saving["M5"] = self.slvt["data gates"][1]
        self.order = sorted(self.saving, key=lambda measure: -self.saving[measure])


def share_text(value):
    return "" if value is None else f"{100 * value:.1f}"


def describe_measures(measures):
    column = measures.column
    label = column.label
    lines = heading("Register groups", "-")
    fast = measures.root_edges.get("clk_fast")
    lines += [
        f"The register groups are those of ``make enable-shares`` (``{os.path.basename(measures.path)}``, SHA-256 "
        f"{measures.digest[:12]}), which simulates the workload bench on the registers of synthesis with their "
        "enables, before clock gating"
        + (f", over {fast:,} rising edges of ``clk_fast``. " if fast else ". ")
        + f"Its {len(measures.groups)} groups hold the same number of registers on each clock as the report of "
        f"{label}, the divider registers counted on the clock that drives them. A group is a set of registers on "
        "one clock that share an enable, or a register of the RTL with no enable. The table lists every enable "
        f"group of {LISTED_ENABLE} or more registers and every group of {LISTED_PLAIN} or more with no enable, in "
        "order of the expected saving of the measure that applies to it (next section).",
        "",
        "The domain is the group's root clock, or the clock gate of the RTL that the group is behind. On a root "
        "clock, the hold share is the share of the clock's rising edges at which the group's enable is low. Behind "
        "a gate it is taken on the root clock's edges, at which the register holds either because the gate is "
        "closed or because its enable is low, and the share on the gate's own clock stands beside it. A group "
        "with no enable loads at every edge of its clock. Its valid low share is the share of edges at which the "
        "signal that qualifies its data is low (``name@k`` is the net's value k edges earlier), and its value "
        "repeat share is the share of edges at which each of its registers loads the value that it already "
        "holds. Neither is a hold share. Groups in ``clock_reset.sv``, ``cdc_sync.sv`` and ``reset_sync.sv`` (the "
        "dividers, the clock selects, the reset and frame alignment, and the synchronizers) are marked excluded "
        "and get no measure.",
        "",
    ]
    header = ["Size", "Domain", "Unit", "Enable, or registers with no enable", "Valid signal", "Hold share (%)",
              "Hold share on the gate's clock (%)", "Valid low share (%)", "Value repeat share (%)", "Measure",
              "Expected saving (uW)"]
    rows = []
    for group in measures.listed:
        if group["kind"] == "enable":
            what = f"``{group['enable']}``"
            if group.get("enable_expression"):
                what += f" (``{group['enable_expression']}``)"
        else:
            what = ", ".join(f"``{register}``" for register in group["registers"])
        valid = group.get("valid_signal")
        hold = group["root_hold_share"] if group["gated"] else group.get("hold_share")
        measure = "excluded" if group["excluded"] else group["measure"] or ""
        if measure == "M3":
            measure = "M3, RTL change"
        rows.append([str(group["size"]), f"``{group['domain']}``", group["unit"], what,
                     f"``{valid}``" if valid and valid != "none" else (valid or ""), share_text(hold),
                     share_text(group["hold_share"]) if group["gated"] else "",
                     share_text(group.get("valid_low_share")), share_text(group.get("repeat_share")), measure,
                     "" if group["saving"] is None else f"{group['saving'] * 1e6:.2f}"])
    lines += list_table(header, rows)
    excluded = [group for group in measures.listed if group["excluded"]]
    lines += [
        f"The table has {len(rows)} groups with {sum(int(row[0]) for row in rows):,} registers, of which "
        f"{len(excluded)} are excluded. A group with no enable and no valid signal (``none``) has no measure.",
        "",
    ]

    lines += heading("Expected saving of each candidate measure", "-")
    report = column.report
    lines += [
        f"Each saving is an estimate of the power that a measure takes out of {label} at {report['corner']} over "
        f"the report's workload (``{report['workload']}``, {report['figures']['workload_ns'] / 1e3:.1f} us), "
        "from the report's cells and the groups above. None of the measures was run.",
        "",
    ]

    lines += heading("Per-register clock power", "~")
    lines += [
        "The clock power that a register on a root clock draws is P = A / N + L / K. Here A / N is the mean power "
        "of an ungated register of the clock (its own power in the report, over the registers that the clock "
        "trace above reaches through no clock gate), and L / K is the power of the clock's leaf nets (the leaf "
        "rows of the clock network table) over the register and memory clock pins that those leaves drive. A "
        "register behind a clock gate of the RTL takes G instead, the mean power of the gated registers of its "
        "unit (Registers by unit).",
        "",
    ]
    header = ["Clock", "Ungated registers (N)", "Their power (A, mW)", "A / N (uW)", "Leaf nets (L, mW)",
              "Clock pins on the leaves (K)", "L / K (uW)", "P (uW)"]
    rows = []
    for clock in column.clocks:
        entry = measures.clocks[clock]
        rows.append([f"``{clock}``", f"{entry['ungated']:,}", milliwatts(entry["own"]),
                     microwatts(entry["own"], entry["ungated"]), milliwatts(entry["leaves"]), f"{entry['pins']:,}",
                     microwatts(entry["leaves"], entry["pins"]),
                     "" if entry["register"] is None else f"{entry['register'] * 1e6:.2f}"])
    lines += list_table(header, rows)
    ports = [f"``{source}`` is ``{clock}``" for clock, kind, source in column.clock_sources
             if kind == "ports" and source != clock]
    if ports:
        lines += [f"The groups name a root clock by its port, and the report by its clock ({', '.join(ports)}).", ""]

    lines += heading("M1, clock gates in synthesis", "~")
    reference = measures.reference
    lines += [
        f"Synthesis gives a clock gate to every enable group of ``CLOCK_GATE_MIN`` ({measures.minimum}) or more "
        "registers on a root clock, leaving out the excluded groups. A group of S registers with hold share H "
        f"saves S x P x H, less the power of its gates: ceil(S / {GATE_COPY_REGISTERS}) gate copies, one for every "
        f"{GATE_COPY_REGISTERS} registers, at the mean power of a clock gate row of the clock in the report (the "
        "clock gates and gate copies of the clock network table). A clock that has no gate in the report takes "
        f"the mean gate of ``{reference}``, the slowest clock that has one, scaled by the ratio of the two clocks' "
        "rising edges over the workload.",
        "",
    ]
    header = ["Clock", "Gate rows in the report", "Power of a gate copy (uW)", "Groups", "Registers",
              "Held, S x P x H (mW)", "Gate copies", "Gates' power (mW)", "Expected saving (mW)"]
    rows = []
    for clock in column.clocks:
        members = [group for group in measures.groups if group["measure"] == "M1" and group["report_clock"] == clock]
        gate = measures.gates.get(clock)
        if not members:
            continue
        source = f"{gate['count']}" if not gate["scaled"] else f"none, from ``{reference}``"
        rows.append([f"``{clock}``", source, f"{gate['copy'] * 1e6:.2f}", str(len(members)),
                     f"{sum(group['size'] for group in members):,}",
                     milliwatts(sum(group["held"] for group in members)),
                     str(sum(group["copies"] for group in members)),
                     milliwatts(sum(group["gate_power"] for group in members)),
                     milliwatts(sum(group["saving"] for group in members))])
    members = [group for group in measures.groups if group["measure"] == "M1"]
    rows.append(["All", "", "", str(len(members)), f"{sum(group['size'] for group in members):,}",
                 milliwatts(sum(group["held"] for group in members)), str(sum(group["copies"] for group in members)),
                 milliwatts(sum(group["gate_power"] for group in members)), milliwatts(measures.saving["M1"])])
    lines += list_table(header, rows)
    losing = [group for group in members if group["saving"] < 0]
    lines += [
        f"M1 saves {measures.saving['M1'] * 1e3:.3f} mW. "
        + (f"In {count_text(len(losing), 'group')} the gates draw more than the group saves "
           f"({sum(group['saving'] for group in losing) * 1e6:.2f} uW in all), and these are counted as they are."
           if losing else "In every group the held power exceeds the gates' power."),
        "",
    ]

    lines += heading("M2, nested enables behind the RTL's clock gates", "~")
    lines += [
        f"An enable group of {measures.minimum} or more registers behind a clock gate of the RTL moves to a gate of "
        "its own whose enable is the group's enable and the RTL gate's together. With R the group's root hold "
        "share and Q the RTL gate's hold share (one less its clock's edges over the root clock's), (R - Q) / (1 - "
        "Q) is the part of the gate's open time in which the group holds. It is the group's hold share on the "
        "gate's own clock, and the script fails where the two differ. A group of S registers saves S x G x (R - Q) "
        "/ (1 - Q). The new gates' own power is not taken off.",
        "",
    ]
    header = ["Clock gate of the RTL", "Root clock", "Gate hold share Q (%)", "Groups", "Registers",
              "G of the unit (uW)", "Expected saving (mW)"]
    rows = []
    for gate, hold in sorted(measures.gate_hold.items()):
        members = [group for group in measures.groups if group["measure"] == "M2" and group["domain"] == gate]
        units = {group["report_unit"]: group["register_power"] for group in members}
        root = next(group["root_clock"] for group in measures.groups if group["domain"] == gate)
        rows.append([f"``{gate}``", f"``{root}``", f"{100 * hold:.1f}", str(len(members)),
                     f"{sum(group['size'] for group in members):,}",
                     ", ".join(f"{power * 1e6:.2f} (``{unit}``)" for unit, power in sorted(units.items())),
                     milliwatts(sum(group["saving"] for group in members))])
    lines += list_table(header, rows)
    lines += [f"M2 saves {measures.saving['M2'] * 1e3:.3f} mW.", ""]

    lines += heading("M3, RTL enables from the valid signals", "~")
    members = [group for group in measures.groups if group["measure"] == "M3"]
    lines += [
        "A group with no enable whose data a valid signal qualifies could load only while that signal is high. A "
        "group of S registers with valid low share V saves S x P x V, with G in place of P behind a clock gate of "
        f"the RTL. Over {count_text(len(members), 'group')} with {sum(group['size'] for group in members):,} "
        f"registers, M3 saves {measures.saving['M3'] * 1e3:.3f} mW. It is an RTL change, and it is not adopted "
        "unless the synthesis measures fall short.",
        "",
    ]

    lines += heading("M4, delay buffers of the designed trees", "~")
    header = ["Clock", "Kind", "Count", "Total (mW)"]
    rows = [[f"``{clock}``", kind, f"{count:,}", milliwatts(total)]
            for (clock, kind), (count, total) in sorted(measures.delays.items(),
                                                        key=lambda item: (column.clocks.index(item[0][0]),
                                                                          DELAY_KINDS.index(item[0][1])))]
    rows.append(["All", "", f"{sum(count for count, _ in measures.delays.values()):,}",
                 milliwatts(measures.saving["M4"])])
    lines += [
        "The designed trees balance their leaves with delay buffers at the top node, in the tree stage and in the "
        "clock balance. Their power in the clock network table, in every part, is the most that fewer delay "
        "buffers can save:",
        "",
    ] + list_table(header, rows)

    lines += heading("M5, threshold voltage of the data gates", "~")
    header = ["SLVT cells", "Count", "Leakage (mW)", "Total (mW)"]
    order = ["data gates", "clock network", "spare cells", "clock gates", "registers"]
    rows = [[kind, f"{measures.slvt[kind][0]:,}", milliwatts(measures.slvt[kind][1]),
             milliwatts(measures.slvt[kind][2])] for kind in order if kind in measures.slvt]
    lines += [
        f"The SLVT cells of the report's instance table at {report['corner']}, fill cells left out, are split into "
        "the clock network's cells, the spare cells, the other clock gates, the registers and the data gates. The "
        "leakage of the data gates "
        "is the most that moving them back to LVT can save, since an LVT twin still leaks and some of them close "
        "setup:",
        "",
    ] + list_table(header, rows)

    lines += heading("Order of the measures", "~")
    notes = {"M3": "RTL change, not adopted unless M1 and M2 fall short", "M4": "ceiling", "M5": "ceiling"}
    header = ["Measure", "What", "Expected saving (mW)", "Note"]
    rows = [[measure, MEASURES[measure], f"{measures.saving[measure] * 1e3:.3f}", notes.get(measure, "")]
            for measure in measures.order]
    lines += list_table(header, rows)
    lines += [
        "In order of expected saving: " + ", ".join(f"{measure} ({measures.saving[measure] * 1e3:.3f} mW)"
                                                     for measure in measures.order) + ".",
        "",
    ]
    return lines


def make_command(columns, enables=None):
    """The make line that writes this file, with paths as the build folder names them."""
    words = ["make power-baseline"]
    for column, prefix in zip(columns, ["POWER_BASELINE_", "POWER_"] if len(columns) == 2 else ["POWER_"]):
        words += [f"{prefix}NAME='{column.label}'", f"{prefix}RUN='{column.run}'",
                  f"{prefix}REPORT={shown_path(column.folder, column.folder)}",
                  f"{prefix}NETLIST={shown_path(column.netlist, column.folder)}"]
        if not own_database(column):
            words.append(f"{prefix}ODB={shown_path(column.database, column.folder)}")
    # Enable shares outside the checkout and the report's build folder are those of make enable-shares, the default.
    if enables and os.sep in shown_path(enables, columns[-1].folder):
        words.append(f"POWER_ENABLES={shown_path(enables, columns[-1].folder)}")
    return " \\\n    ".join(words)


def own_database(column):
    own = os.path.join(column.folder, "layout", "final.odb")
    return os.path.isfile(own) and os.path.samefile(column.database, own)


def describe(columns):
    lines = heading("Power baseline", "=")
    lines += [
        "This file is generated by ``scripts/power_baseline.py`` and is not edited by hand. Every figure is read "
        "from the sign-off reports named below. Nothing is recomputed, and the script fails unless the rows of "
        "each table add up to the report's own totals. It was written by the command below, with the paths as the "
        "report's build folder names them::",
        "",
        "  " + make_command(columns),
        "",
    ]
    lines += heading("Sources", "-")
    header = ["Column", "Run", "Sign-off report", "Verdict", "Workload", "Corner", "Workload time (us)", "Netlist"]
    rows = []
    for column in columns:
        report = column.report
        workload = f"``{report['workload']}``, mode ``{report['mode']}``"
        own = os.path.join(column.folder, "layout", "final.v")
        whose = "the report's own, " if os.path.isfile(own) and os.path.samefile(column.netlist, own) else ""
        netlist = f"``{shown_path(column.netlist, column.folder)}`` ({whose}SHA-256 {column.netlist_digest[:12]})"
        rows.append([column.label, column.run, f"``{report['name']}``", report["verdict"], workload, report["corner"],
                     f"{report['figures']['workload_ns'] / 1e3:.1f}", netlist])
    lines += list_table(header, rows)
    lines += [
        "The power is that of the final netlist with extracted parasitics over the whole workload, at the corner "
        "that the report states:",
        "",
    ]
    lines += [f"* {column.label}: ``{column.report['line']}``" for column in columns] + ["", "The report notes:", ""]
    for note in sorted({note for column in columns for note in column.report["notes"]}):
        lines.append(f"* {note[0].upper()}{note[1:]}.")
    lines.append("")

    lines += heading("Totals", "-")
    header = ["Figure (mW)"] + [column.label for column in columns]
    if len(columns) == 2:
        header.append("Change")
    rows = []
    for key, label in FIGURES:
        values = [column.report["figures"][key] for column in columns]
        row = [f"{label} (``{key}``)"] + [f"{value:.3f}" for value in values]
        if len(columns) == 2:
            row.append(f"{values[1] - values[0]:+.3f}")
        rows.append(row)
    lines += list_table(header, rows)
    lines += [
        "Memories, clock network, registers and combinational cells add up to the total. Internal, switching and "
        "leakage power cover the cells and what the memories' Liberty models state, while the memory power that "
        "the limits' ``power.macro_mw`` sets for each instance is counted in the total and in the memories only.",
        "",
    ]

    for column in columns:
        lines += heading(f"By unit, {column.label}", "-")
        total = column.report["figures"]["power_mw"] * 1e-3
        order = sorted(column.by_unit, key=lambda label: (not (label.startswith("u_") or label == TOP_LEVEL),
                                                           -column.by_unit[label][5]))
        header = ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Memory, configured (mW)",
                  "Total (mW)", "Share (%)"]
        rows = []
        for label in order:
            count, internal, switching, leakage, added, whole = column.by_unit[label]
            rows.append([f"``{label}``" if label.startswith("u_") else label, f"{count:,}", milliwatts(internal),
                         milliwatts(switching), milliwatts(leakage), milliwatts(added) if added else "",
                         milliwatts(whole), f"{100 * whole / total:.1f}"])
        sums = [sum(entry[index] for entry in column.by_unit.values()) for index in range(6)]
        rows.append(["Sum", f"{sums[0]:,}"] + [milliwatts(value) for value in sums[1:]] + ["100.0"])
        lines += list_table(header, rows)
        lines += [
            "A unit is the top-level instance that the name of a cell begins with. Synthesis flattens the design "
            f"before mapping, so {column.synthesized:,} mapped cells have numbered names and no unit in them. "
            "Each of these takes the unit of its output net when that net keeps a hierarchical name, and the "
            "top level when the net is one of the top module's own. Otherwise it takes the most common unit among "
            "the cells that its output reaches through the flow's buffers, and failing that among the cells that "
            f"drive it. {cells_left(column.unattributed)} left without a unit.",
            "",
            "The cells that the flow adds are classed by the names that it gives them: ``clk*`` buffers of the "
            "clock trees, ``clkgate_*`` copies of the units' clock gates made at clock preparation, ``hold*`` "
            "buffers of hold repair, the repair buffers (``place``, ``fanout``, ``wire``, ``load_slew``, "
            "``max_length``, ``rebuffer``, ``clone``, ``split``, ``select_``, ``eco_slew_``), the ``input`` and "
            "``output`` port buffers, the ``scan_`` gates, the ``spare_`` cells, and the tap, end and fill cells. "
            "Memory, configured is the power that ``power.macro_mw`` gives each memory instance.",
            "",
        ]
        if column.others:
            names = ", ".join(f"``{name}``" for name in column.others[:20])
            lines += [f"The {len(column.others)} other top-level cells are of no class that the flow names "
                      f"(the first 20 are {names}).", ""]

    if len(columns) == 2:
        lines += heading("Total by unit", "-")
        labels = sorted(set(columns[0].by_unit) | set(columns[1].by_unit),
                        key=lambda label: (not (label.startswith("u_") or label == TOP_LEVEL),
                                           -columns[1].by_unit.get(label, [0] * 6)[5]))
        rows = []
        for label in labels:
            values = [column.by_unit.get(label, [0] * 6)[5] for column in columns]
            name = f"``{label}``" if label.startswith("u_") else label
            rows.append([name] + [milliwatts(value) for value in values] + [f"{(values[1] - values[0]) * 1e3:+.3f}"])
        lines += ["Registers' own power by unit in both reports:", ""]
        lines += list_table(["Unit"] + [f"{column.label} (mW)" for column in columns] + ["Change (mW)"], rows)

    lines += heading("By threshold voltage", "-")
    header = ["Cells"]
    for column in columns:
        header += [f"Count, {column.label}", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
    rows = []
    for label in ["LVT", "SLVT", "RVT", "memories", "fill, tap and end cells"]:
        row = [label]
        for column in columns:
            count, internal, switching, leakage, added, whole = column.by_threshold.get(label, [0] + [0.0] * 5)
            row += [f"{count:,}", milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(whole)]
        rows.append(row)
    lines += list_table(header, rows)
    lines += [
        "The threshold voltage is the suffix of the cell's name (``_L`` LVT, ``_SL`` SLVT, ``_R`` RVT). The "
        "memories' total includes the power that ``power.macro_mw`` sets.",
        "",
    ]

    lines += heading("Largest register groups", "-")
    lines += [
        "Each clock gate's output net is followed through the buffers of the clock tree to the register clock "
        "pins, in the netlist named under Sources. The hold share is the part of the workload time in which the "
        "gate holds its registers, one minus the static probability of its ``ENA`` pin in the report's "
        "``activity/activity.tcl``. Clock preparation splits a gate with many registers into copies "
        "(``clkgate_split_*``, and ``clkgate_memory_*`` for a memory), one for each placement cluster of its "
        "registers, and the copies share the original's enable. The unit is the one that most of the registers "
        "belong to.",
        "",
    ]
    for column in columns:
        header = ["Clock gate", "Copy of", "Registers", "Unit", "Enable toggles (per us)", "Hold share (%)"]
        rows = []
        for group in column.largest:
            rows.append([f"``{group['gate']}``", f"``{group['family']}``", f"{len(group['registers']):,}",
                         unit_text(group), f"{group['toggle_rate'] / 1e6:.2f}", f"{100 * (1 - group['enable']):.1f}"])
        lines += [f"The ten clock gates of {column.label} with the most registers:", ""] + list_table(header, rows)
        header = ["Clock gate and its copies", "Gates", "Registers", "Memories", "Unit", "Hold share (%)"]
        rows = []
        for family in column.families:
            low, high = min(family["hold"]), max(family["hold"])
            share = f"{100 * low:.1f}" if high - low < 5e-4 else f"{100 * low:.1f} to {100 * high:.1f}"
            rows.append([f"``{family['gate']}``", str(family["copies"]), f"{family['registers']:,}",
                         str(family["memories"]), unit_text(family), share])
        lines += [f"Every clock gate of {column.label} with its copies:", ""] + list_table(header, rows)
        registers = sum(family["registers"] for family in column.families)
        memories = sum(family["memories"] for family in column.families)
        lines += [
            f"In {column.label}, {len(column.gates)} clock gates hold {registers:,} registers and {memories} "
            f"memories, and {len(column.idle_gates)} gates clock nothing{idle_text(column.idle_gates)}. The rows "
            f"of the power tables agree with the report's totals to within {column.worst_difference:.1e} mW.",
            "",
        ]
        if column.other_sinks:
            names = ", ".join(f"``{name}``" for name in column.other_sinks[:10])
            lines += [f"The gates also reach {len(column.other_sinks)} pins that are neither register nor memory "
                      f"clocks, and these are not counted (the first 10 are {names}).", ""]
    gated = max(max((group["scan_enable"] for group in column.gates), default=0.0) for column in columns)
    if gated == 0:
        lines += ["The gates' ``SE`` pins are held at 0 through the workload, so ``ENA`` alone opens the clock.", ""]
    else:
        lines += [f"Note that an ``SE`` pin is high for up to {100 * gated:.1f}% of the workload, and the clock is "
                  "open then whatever the ``ENA`` pin.", ""]
    return lines


def clock_order(column, key):
    clock, part, kind = key
    return (column.clocks.index(clock), PARTS.index(part), CLOCK_KINDS.index(kind))


def microwatts(value, count):
    return f"{value * 1e6 / count:.2f}" if count else ""


def change(values):
    return [f"{(values[1] - values[0]) * 1e3:+.3f}"] if len(values) == 2 else []


def describe_analysis(columns, measures):
    lines = heading("Clock and register power", "=")
    lines += [
        "This file is generated by ``scripts/power_baseline.py`` beside ``runs/power_baseline.rst`` and is not edited "
        "by hand. The power of each cell is the sign-off report's own, from its ``power/instances.tsv``. The clock "
        "network is traced in the report's netlist, and ``scripts/database_nets.py`` reads the driver, the loads and "
        "the routed length of every net from the database (``openroad -python``). The script fails unless the clock "
        "rows add up to the report's clock network and the register rows to its register power. The register groups "
        "and their hold shares come from ``make enable-shares``. It was written by the command below, with the paths "
        "as the report's build folder names them::",
        "",
        "  " + make_command(columns, measures.path),
        "",
    ]
    lines += heading("Sources", "-")
    rows = []
    for column in columns:
        own = os.path.join(column.folder, "layout", "final.odb")
        if own_database(column):
            whose = "the report's own, "
        elif os.path.isfile(own) and digest(own) == column.database_digest:
            whose = "the same as the report's, "
        else:
            whose = "not the report's, "
        rows.append([column.label, column.run, f"``{column.report['name']}``",
                     f"``{shown_path(column.netlist, column.folder)}`` (SHA-256 {column.netlist_digest[:12]})",
                     f"``{shown_path(column.database, column.folder)}`` ({whose}SHA-256 {column.database_digest[:12]})",
                     f"{column.report['figures']['clock_power_mw']:.3f}",
                     f"{column.report['figures']['sequential_power_mw']:.3f}"])
    lines += list_table(["Column", "Run", "Sign-off report", "Netlist", "Database", "Clock network (mW)",
                         "Registers (mW)"], rows)

    lines += heading("How the clock cells are classed", "-")
    lines += [
        "The trace starts at the clock sources of the report's constraints (``power/mode.sdc``): a port for each "
        "clock and a cell's output for each generated clock. It follows the netlist from each source through "
        "buffers, inverters and clock gates to the clock pins of registers and memories, and each cell takes the "
        "clock whose source it is reached from. The divider register and the cells between it and its "
        "multiplexer are found by walking back from the multiplexer's other input, and take the divided clock.",
        "",
        "Each cell then takes its part from its place in the network. The divider, the multiplexers and every cell "
        "that is neither behind a clock gate nor drives register or memory clock pins alone form the trunk. The "
        "clock gates, and the cells behind a gate that drive further clock cells, form the branches. The cells that "
        "drive only register and memory clock pins form the leaf nets. A dummy load of the tree builder, which "
        "drives nothing, takes the part of the cell that drives its net. Within a part, the kind of a clock gate "
        "comes from its master (``ICG``), with the copies that clock preparation makes (``clkgate_split_*``, "
        "``clkgate_memory_*``) apart, the divider and the multiplexers come from the trace, and every other kind "
        "comes from the name that the flow gives the cell (``clktop_``, ``clkrep_``, ``clktap_``, ``clkfree_``, "
        "``clkleaf_``, ``clkmem_``, ``clkbal_`` and the others). A delay buffer of the balance carries its round "
        "in its name (``clkbal_ROUND_INDEX``): rounds 1 to 8 are those of the tree stage and rounds from 21 those of "
        "``clock_balance`` on the routed database. Later stages can resize these cells but keep their names.",
        "",
        "The report counts a cell in its clock network when a clock reaches one of the cell's outputs in the timer "
        "(its ``power/clocks.log``). A divider register and the cells after it carry no clock there, so the report "
        "counts them as registers and logic, and the rows marked Less take them out of the sum. The script fails "
        "when the report counts a cell in its clock network that the trace does not reach, or when the trace reaches "
        "any other cell that the report leaves out. Every net of the trace must have the same driver and the same "
        "number of loads in the database as in the netlist. The wire of a row is the routed length of the nets "
        "that its cells drive.",
        "",
    ]

    for column in columns:
        lines += heading(f"Clock network of {column.label}", "-")
        header = ["Clock", "Part", "Kind", "Count", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                  "Per cell (uW)", "Wire (um)"]
        rows = []
        for key in sorted(column.clock_cells, key=lambda key: clock_order(column, key)):
            count, internal, switching, leakage, total, wire = column.clock_cells[key]
            rows.append([f"``{key[0]}``", key[1], key[2], f"{count:,}", milliwatts(internal), milliwatts(switching),
                         milliwatts(leakage), milliwatts(total), microwatts(total, count), f"{wire:,.0f}"])
        sums = [sum(entry[index] for entry in column.clock_cells.values()) for index in range(6)]
        rows.append(["Sum", "", "", f"{sums[0]:,}"] + [milliwatts(value) for value in sums[1:5]]
                    + ["", f"{sums[5]:,.0f}"])
        for (kind, group), (count, total) in sorted(column.outside.items()):
            rows.append(["Less", "", f"{kind}, counted as {'a register' if group == 'sequential' else group}",
                         f"{count:,}", "", "", "", milliwatts(-total), "", ""])
        network = sums[4] - sum(total for _, total in column.outside.values())
        rows.append(["Clock network", "", "``clock_power_mw``",
                     f"{sums[0] - sum(count for count, _ in column.outside.values()):,}", "", "", "",
                     milliwatts(network), "", ""])
        lines += list_table(header, rows)
        lines += [
            f"The rows without the divider cells add up to {network * 1e3:.3f} mW, and the report's clock network is "
            f"{column.report['figures']['clock_power_mw']:.3f} mW.",
            "",
        ]
        if column.misplaced:
            names = ", ".join(f"``{name}``" for name in column.misplaced[:10])
            lines += [f"{count_text(len(column.misplaced), 'cell').capitalize()} stand in another part than their "
                      f"names suggest: {names}.", ""]
        else:
            lines += ["Every cell whose name stands for a part of the network was found in that part.", ""]
        if column.unnamed:
            names = ", ".join(f"``{name}``" for name in sorted(column.unnamed)[:10])
            lines += [f"The other cells have names that the flow gives no clock cell: {names}.", ""]

    lines += heading("Clock network by clock and part", "-")
    header = ["Clock", "Part"]
    for column in columns:
        header += [f"Cells, {column.label}", "Total (mW)"]
    if len(columns) == 2:
        header.append("Change (mW)")
    rows = []
    for clock in columns[-1].clocks:
        for part in PARTS + ["all"]:
            row = [f"``{clock}``", part]
            values = []
            for column in columns:
                entries = [entry for key, entry in column.clock_cells.items()
                           if key[0] == clock and part in (key[1], "all")]
                values.append(sum(entry[4] for entry in entries))
                row += [f"{sum(entry[0] for entry in entries):,}", milliwatts(values[-1])]
            rows.append(row + change(values))
    row = ["all clocks", "all"]
    values = [sum(entry[4] for entry in column.clock_cells.values()) for column in columns]
    for column, value in zip(columns, values):
        row += [f"{sum(entry[0] for entry in column.clock_cells.values()):,}", milliwatts(value)]
    rows.append(row + change(values))
    lines += list_table(header, rows)
    lines += [
        "The trunks of the divided clocks include their divider cells, which the report counts as registers and "
        "logic (" + ", ".join(f"{sum(total for _, total in column.outside.values()) * 1e3:.3f} mW in {column.label}"
                              for column in columns) + ").",
        "",
    ]

    header = ["Clock", "Gated registers", "Ungated registers", "Memories", "Clock network (mW)",
              "Registers' own power (mW)", "Clock network per clock pin (uW)"]
    for column in columns:
        rows = []
        for clock in column.clocks:
            pins = sum(column.sinks[(clock, kind)] for kind in ("gated", "ungated", "memories"))
            network = sum(entry[4] for key, entry in column.clock_cells.items() if key[0] == clock)
            own = column.register_clock[(clock, True)] + column.register_clock[(clock, False)]
            rows.append([f"``{clock}``", f"{column.sinks[(clock, 'gated')]:,}", f"{column.sinks[(clock, 'ungated')]:,}",
                         str(column.sinks[(clock, "memories")]), milliwatts(network), milliwatts(own),
                         microwatts(network, pins)])
        lines += [f"Clock pins of {column.label} by clock:", ""] + list_table(header, rows)
    lines += [
        "A register is gated when a clock gate lies on its clock path. The divider registers are not counted here, "
        "and the clock network of a clock includes its divider cells.",
        "",
    ]

    lines += heading("Registers by unit", "-")
    header = ["Unit", "Gated", "Power (mW)", "Mean (uW)", "Ungated", "Power (mW)", "Mean (uW)", "Total (mW)"]
    for column in columns:
        rows = []
        order = sorted(column.registers, key=lambda label: (not (label.startswith("u_") or label == TOP_LEVEL),
                                                            -column.registers[label][1] - column.registers[label][3]))
        for label in order:
            gated, gated_power, ungated, ungated_power = column.registers[label]
            rows.append([f"``{label}``" if label.startswith("u_") else label, f"{gated:,}", milliwatts(gated_power),
                         microwatts(gated_power, gated), f"{ungated:,}", milliwatts(ungated_power),
                         microwatts(ungated_power, ungated), milliwatts(gated_power + ungated_power)])
        sums = [sum(entry[index] for entry in column.registers.values()) for index in range(4)]
        rows.append(["Sum", f"{sums[0]:,}", milliwatts(sums[1]), microwatts(sums[1], sums[0]), f"{sums[2]:,}",
                     milliwatts(sums[3]), microwatts(sums[3], sums[2]), milliwatts(sums[1] + sums[3])])
        lines += [f"Registers of {column.label}:", ""] + list_table(header, rows)
        lines += [
            f"The registers' own power adds up to {(sums[1] + sums[3]) * 1e3:.3f} mW, and the report's register power "
            f"(``sequential_power_mw``) is {column.report['figures']['sequential_power_mw']:.3f} mW.",
            "",
        ]
    lines += [
        "A register's own power is what the report gives the register cell: the internal power of its clock pin and "
        "its outputs, the switching of its output nets and its leakage. The clock network that drives it is in the "
        "tables above. A register takes its unit as in the power baseline. The divider registers are ungated and "
        "also stand in the clock network. The registers with a tied clock pin are the spare cells' registers, whose "
        "clock pin a tie cell drives, so no clock reaches them.",
        "",
    ]
    if len(columns) == 2:
        labels = sorted(set(columns[0].registers) | set(columns[1].registers),
                        key=lambda label: (not (label.startswith("u_") or label == TOP_LEVEL),
                                           -sum(columns[1].registers.get(label, [0, 0.0, 0, 0.0])[1::2])))
        rows = []
        for label in labels:
            values = [sum(column.registers.get(label, [0, 0.0, 0, 0.0])[1::2]) for column in columns]
            rows.append([f"``{label}``" if label.startswith("u_") else label]
                        + [milliwatts(value) for value in values] + change(values))
        lines += ["Registers' own power by unit in both reports:", ""]
        lines += list_table(["Unit"] + [f"{column.label} (mW)" for column in columns] + ["Change (mW)"], rows)

    lines += heading("Clock network against the baseline" if len(columns) == 2 else "Clock cells by master", "-")
    empty = [0] + [0.0] * 5
    keys = sorted(set(key for column in columns for key in column.clock_cells),
                  key=lambda key: clock_order(columns[-1], key))
    if len(columns) == 2:
        header = ["Clock", "Part", "Kind"]
        for column in columns:
            header += [f"Count, {column.label}", "Total (mW)"]
        rows = []
        for key in keys:
            entries = [column.clock_cells.get(key, empty) for column in columns]
            row = [f"``{key[0]}``", key[1], key[2]]
            for entry in entries:
                row += [f"{entry[0]:,}", milliwatts(entry[4])]
            rows.append(row + [f"{entries[1][0] - entries[0][0]:+,}"] + change([entry[4] for entry in entries]))
        lines += list_table(header + ["Change in count", "Change (mW)"], rows)

    header = ["Master"]
    for column in columns:
        header += [f"Count, {column.label}", "Total (mW)"]
    if len(columns) == 2:
        header += ["Change in count", "Change (mW)"]
    rows = []
    masters = sorted(set(master for column in columns for master in column.clock_masters),
                     key=lambda master: -columns[-1].clock_masters.get(master, [0, 0.0])[1])
    for master in masters:
        entries = [column.clock_masters.get(master, [0, 0.0]) for column in columns]
        row = [master]
        for entry in entries:
            row += [f"{entry[0]:,}", milliwatts(entry[1])]
        if len(columns) == 2:
            row += [f"{entries[1][0] - entries[0][0]:+,}"] + change([entry[1] for entry in entries])
        rows.append(row)
    lines += ["The traced cells by master, the divider cells included:", ""] + list_table(header, rows)

    for column in columns:
        lines += [
            f"In {column.label}, {column.flow_named:,} of the traced cells carry the names that the power baseline "
            f"counts as clock tree buffers (``clk*`` without the gate copies), and that row holds {column.flow_row:,} "
            "cells.",
            "",
        ]
    if len(columns) == 1:
        lines += ["A baseline report (``POWER_BASELINE_*``) adds its columns, the change and a comparison by kind.", ""]
        return lines + describe_measures(measures)

    def network(column, part=None):
        return sum(entry[4] for key, entry in column.clock_cells.items() if part in (None, key[1]))

    parts = [f"the {part} {(network(columns[1], part) - network(columns[0], part)) * 1e3:+.3f} mW" for part in PARTS]
    moves = []
    for key in keys:
        before, after = (column.clock_cells.get(key, empty) for column in columns)
        moved = after[4] - before[4]
        moves.append((moved, f"{key[2]} of ``{key[0]}`` in the {key[1]} ({after[0] - before[0]:+,} cells, "
                             f"{moved * 1e3:+.3f} mW)"))
    largest = "; ".join(text for _, text in sorted(moves, key=lambda move: -abs(move[0]))[:3])
    whole = [network(column) - sum(total for _, total in column.outside.values()) for column in columns]
    lines += [
        f"The clock network changes by {(whole[1] - whole[0]) * 1e3:+.3f} mW from {columns[0].label} to "
        f"{columns[1].label}, with {', '.join(parts)} (the divider cells included). The largest changes by kind are: "
        f"{largest}.",
        "",
    ]
    return lines + describe_measures(measures)


def write_text(path, described):
    lines = []
    for line in described:
        if line.startswith("* "):
            lines.extend(textwrap.wrap(line, 110, subsequent_indent="  ", break_on_hyphens=False))
        elif line and not line.startswith((" ", ".. ")):
            lines.extend(textwrap.wrap(line, 110, break_on_hyphens=False))
        else:
            lines.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--column", nargs=5, action="append", required=True,
                        metavar=("NAME", "RUN", "REPORT", "NETLIST", "NETS"),
                        help="a column's heading, the run it comes from, its report folder (build/signoff/NAME), "
                             "the final netlist that was signed off and the net table that scripts/database_nets.py "
                             "wrote from its database; the first of two is the baseline")
    parser.add_argument("--limits", default="signoff/fhc_slice.limits.toml")
    parser.add_argument("--output", required=True)
    parser.add_argument("--analysis", required=True, help="the file for the clock network and register tables")
    parser.add_argument("--enables", required=True,
                        help="the enable shares of make enable-shares, for the last report's register groups")
    parser.add_argument("--clock-gate-min", type=int, required=True,
                        help="the smallest register group that synthesis gates (CLOCK_GATE_MIN)")
    args = parser.parse_args()
    if len(args.column) > 2:
        fail("one or two reports")
    macro_power = read_macro_power(args.limits)
    groups = read_enables(args.enables)
    columns = [Column(*column, macro_power) for column in args.column]
    measures = Measures(columns[-1], args.enables, groups, args.clock_gate_min)
    write_text(args.output, describe(columns))
    write_text(args.analysis, describe_analysis(columns, measures))
    for column in columns:
        figures = column.report["figures"]
        print(f"POWER BASELINE {column.report['name']}: {figures['power_mw']:.3f} mW, sums agree to "
              f"{column.worst_difference:.1e} mW, cells without a unit {column.unattributed}")
        print(f"POWER BASELINE {column.report['name']}: clock network {figures['clock_power_mw']:.3f} mW in "
              f"{sum(entry[0] for entry in column.clock_cells.values()):,} traced cells, registers "
              f"{figures['sequential_power_mw']:.3f} mW")
    print(f"POWER BASELINE {columns[-1].report['name']}: measures in order of expected saving, " +
          ", ".join(f"{measure} {measures.saving[measure] * 1e3:.3f} mW" for measure in measures.order))
    print(f"POWER BASELINE written to {args.output} and {args.analysis}")


if __name__ == "__main__":
    main()
