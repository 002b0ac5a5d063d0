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


# tables

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def cells_left(count):
    return {0: "No cell was", 1: "One cell was"}.get(count, f"{count:,} cells were")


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
    def __init__(self, label, run, folder, netlist, macro_power):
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


def make_command(columns):
    """The make line that writes this file, with paths as the build folder names them."""
    words = ["make power-baseline"]
    for column, prefix in zip(columns, ["POWER_BASELINE_", "POWER_"] if len(columns) == 2 else ["POWER_"]):
        words += [f"{prefix}NAME='{column.label}'", f"{prefix}RUN='{column.run}'",
                  f"{prefix}REPORT={shown_path(column.folder, column.folder)}",
                  f"{prefix}NETLIST={shown_path(column.netlist, column.folder)}"]
    return " \\\n    ".join(words)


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--column", nargs=4, action="append", required=True,
                        metavar=("NAME", "RUN", "REPORT", "NETLIST"),
                        help="a column's heading, the run it comes from, its report folder (build/signoff/NAME) and "
                             "the final netlist that was signed off; the first of two is the baseline")
    parser.add_argument("--limits", default="signoff/fhc_slice.limits.toml")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if len(args.column) > 2:
        fail("one or two reports")
    macro_power = read_macro_power(args.limits)
    columns = [Column(*column, macro_power) for column in args.column]
    lines = []
    for line in describe(columns):
        if line.startswith("* "):
            lines.extend(textwrap.wrap(line, 110, subsequent_indent="  ", break_on_hyphens=False))
        elif line and not line.startswith((" ", ".. ")):
            lines.extend(textwrap.wrap(line, 110, break_on_hyphens=False))
        else:
            lines.append(line)
    text = "\n".join(lines).rstrip() + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    for column in columns:
        figures = column.report["figures"]
        print(f"POWER BASELINE {column.report['name']}: {figures['power_mw']:.3f} mW, sums agree to "
              f"{column.worst_difference:.1e} mW, cells without a unit {column.unattributed}")
    print(f"POWER BASELINE written to {args.output}")


if __name__ == "__main__":
    main()
