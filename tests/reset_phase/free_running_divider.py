"""Copy of a routed netlist whose divider ignores the frame strobe: a bad input for run.sh.

The next-state inputs of the two divider flip-flops are cut from the hold and clear logic and driven by
a plain counter that rst_n clears, so the divided edges keep the phase of the release.
"""

import argparse
import re
import sys

DIVIDER = {
    "half": re.compile(r"u_clock_reset/half_phase\b"),
    "quarter": re.compile(r"u_clock_reset/quarter_phase\b"),
}
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\(([^;]*)\);", re.M)


def fail(message):
    print("DIVIDER EDIT FAIL: " + message)
    sys.exit(1)


def pin_net(connections, pin):
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", connections)
    if not match:
        fail(f"no pin {pin} in {connections.strip()[:80]}")
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()

    # divider flip-flops by name
    found = {}
    for match in INSTANCE.finditer(text):
        cell, name, connections = match.groups()
        for role, pattern in DIVIDER.items():
            if pattern.search(name):
                if not cell.startswith(("DFF", "SDF")):
                    fail(f"{name} is a {cell}, not a flip-flop")
                if role in found:
                    fail(f"more than one {role} divider flip-flop ({found[role][0]} and {name})")
                found[role] = (name, match.start(3), match.end(3), connections)
    for role in DIVIDER:
        if role not in found:
            fail(f"no {role} divider flip-flop matching {DIVIDER[role].pattern}")

    half_qn = pin_net(found["half"][3], "QN")
    quarter_qn = pin_net(found["quarter"][3], "QN")
    for role in DIVIDER:
        print(f"{role}: {found[role][0]}, D was {pin_net(found[role][3], 'D')}")

    # Both flip-flops store the true phase and drive QN, so half toggles from its own QN, and quarter
    # toggles when half is 1: quarter_next = quarter XOR NOT half = XNOR(QN_quarter, QN_half).
    edits = sorted(((found[role][1], found[role][2], role) for role in DIVIDER), reverse=True)
    for start, end, role in edits:
        connections = text[start:end]
        connections = re.sub(r"\.D\((\\\S+ |[^()\s]+)\)", f".D(divider_{role}_next)", connections, count=1)
        text = text[:start] + connections + text[end:]
    wires = " wire divider_half_next;\n wire divider_quarter_next;\n wire divider_quarter_toggle;\n"
    added = f""" AND2x2_ASAP7_75t_L divider_half_clear (.A(rst_n), .B({half_qn}), .Y(divider_half_next));
 XNOR2x2_ASAP7_75t_L divider_quarter_count (.A({quarter_qn}), .B({half_qn}), .Y(divider_quarter_toggle));
 AND2x2_ASAP7_75t_L divider_quarter_clear (.A(rst_n), .B(divider_quarter_toggle), .Y(divider_quarter_next));
"""
    end = text.rfind("endmodule")
    text = text[:end] + added + text[end:]
    first_wire = text.find("\n wire ") + 1
    if first_wire == 0:
        fail("no wire declarations in the netlist")
    text = text[:first_wire] + wires + text[first_wire:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"wrote {arguments.output}: divider counts freely from the rst_n release")


if __name__ == "__main__":
    main()
