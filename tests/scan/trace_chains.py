"""Scan chains of a flat gate-level netlist, traced back from each scan_out port to its scan_in port."""

import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PASS_CELLS = ("BUF", "HB", "INV")
SPARE_PREFIX = "spare_"
SPARE_TIE = re.compile(r"spare_i\d+_tie0")
REGISTER_CELLS = ("SDFH", "DFF")

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+(?:\s*\[\s*\d+\s*\])?)\s*=\s*(\\\S+\s|[^;\s]+(?:\s*\[\s*\d+\s*\])?)\s*$", re.S)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    """Returns the instances (name to cell and pin nets), the net drivers and the assign aliases."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = text.find(";", text.find("module"))
    end = text.rfind("endmodule")
    instances = {}
    drivers = {}
    aliases = {}
    for statement in text[start + 1:end].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "reg"):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[clean(assign.group(1))] = clean(assign.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ValueError("unreadable statement: " + statement[:120])
        cell, name = match.group(1), clean(match.group(2))
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return instances, drivers, aliases


def scan_flops(instances):
    """Functional scan flops and spare scan flops, the spares known by name."""
    flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    spares = {name for name in flops if name.startswith(SPARE_PREFIX)}
    return flops - spares, spares


def eco_registers(instances):
    """Spare registers taken into use by an ECO: their clock pin is on a net that is no spare tie net."""
    used = {}
    for name, (cell, pins) in instances.items():
        if name.startswith(SPARE_PREFIX) and cell.startswith(REGISTER_CELLS) and "CLK" in pins:
            if not SPARE_TIE.fullmatch(pins["CLK"]):
                used[name] = pins["CLK"]
    return used


class Tracer:
    def __init__(self, path):
        self.instances, self.drivers, self.aliases = read_netlist(path)

    def source(self, net):
        """Port or (instance, pin) that drives a net, through assign aliases."""
        seen = set()
        while net in self.aliases and net not in self.drivers and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return self.drivers.get(net, net)

    def through_buffers(self, net):
        """Follows buffers and inverters back from a net; returns the driver found and the inversions."""
        inversions = 0
        driver = self.source(net)
        while isinstance(driver, tuple):
            cell = self.instances[driver[0]][0]
            if not cell.startswith(PASS_CELLS):
                break
            if cell.startswith("INV"):
                inversions += 1
            driver = self.source(self.instances[driver[0]][1]["A"])
        return driver, inversions

    def chain(self, index):
        """Flops from scan_in to scan_out, the inverters between them, and the first fault seen."""
        flops = []
        inverters = 0
        driver, count = self.through_buffers(f"scan_out[{index}]")
        inverters += count

        # output gate, whose other input comes from scan_mode
        if not isinstance(driver, tuple) or not self.instances[driver[0]][0].startswith("AND2"):
            return flops, inverters, f"scan_out[{index}] is not driven through an AND2 gate"
        pins = self.instances[driver[0]][1]
        data_inputs = [pin for pin in ("A", "B") if self.through_buffers(pins[pin])[0] != "scan_mode"]
        if len(data_inputs) != 1:
            return flops, inverters, f"gate {driver[0]} at scan_out[{index}] is not gated by scan_mode"
        driver, count = self.through_buffers(pins[data_inputs[0]])
        inverters += count

        seen = set()
        while isinstance(driver, tuple):
            name, pin = driver
            cell = self.instances[name][0]
            if not cell.startswith("SDFH") or pin != "QN":
                return flops, inverters, f"chain {index} passes {cell} {name}/{pin}"
            if name in seen:
                return flops, inverters, f"chain {index} loops at {name}"
            seen.add(name)
            flops.append(name)
            driver, count = self.through_buffers(self.instances[name][1]["SI"])
            inverters += count
        if driver != f"scan_in[{index}]":
            return flops, inverters, f"chain {index} starts at {driver}, not scan_in[{index}]"
        flops.reverse()
        return flops, inverters, None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: trace_chains.py NETLIST OUTPUT_JSON")
    tracer = Tracer(sys.argv[1])
    functional, spares = scan_flops(tracer.instances)
    used = eco_registers(tracer.instances)
    chains = []
    faults = []
    on_chains = set()
    for index in range(8):
        flops, inverters, fault = tracer.chain(index)
        if fault:
            faults.append(fault)
        on_chains.update(flops)
        inverts = (len(flops) + inverters) % 2 == 1
        chains.append({"index": index, "length": len(flops), "inverters": inverters, "inverts": inverts,
                       "first": flops[0] if flops else None, "last": flops[-1] if flops else None})
        print(f"chain {index}: {len(flops)} flops, {inverters} inverters, "
              f"{'inverting' if inverts else 'not inverting'}, {chains[-1]['first']} to {chains[-1]['last']}")
    missing = functional - on_chains
    if missing:
        faults.append(f"{len(missing)} of {len(functional)} scan flops are on no chain, "
                      f"for example {sorted(missing)[0]}")
    for name in sorted(spares & on_chains):
        faults.append(f"spare {name} is on a chain")
    print(f"{len(on_chains - spares)} of {len(functional)} scan flops on chains, "
          f"{len(spares - set(used))} spare scan flops left out")
    print(f"spare registers in functional use, on no chain: {len(used)}")
    for name, clock in sorted(used.items()):
        print(f"  {name}, clock {clock}")
    with open(sys.argv[2], "w") as handle:
        json.dump({"chains": chains, "faults": faults, "scan_flops": len(functional),
                   "spare_flops": len(spares - set(used)), "eco_registers": sorted(used)}, handle, indent=1)
    for fault in faults:
        print("SCAN TRACE FAULT: " + fault)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
