"""Copies a gate-level netlist with one spare register clocked from a functional register's clock net, as an ECO
leaves a spare register that it takes into use."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan"))
import trace_chains  # noqa: E402

PLAIN = re.compile(r"[A-Za-z_][\w$]*")


def written(name):
    return name if PLAIN.fullmatch(name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--spare", help="spare register, the first spare scan flop by name unless given")
    parser.add_argument("--register", help="functional register, the first flop of chain 0 unless given")
    arguments = parser.parse_args()
    tracer = trace_chains.Tracer(arguments.netlist)
    pins = tracer.instances

    _, spares = trace_chains.scan_flops(pins)
    spare = arguments.spare or min(spares)
    register = arguments.register
    if register is None:
        flops, _, fault = tracer.chain(0)
        if fault:
            sys.exit(fault)
        register = flops[0]
    if spare not in pins or register not in pins:
        sys.exit(f"no instance {spare if spare not in pins else register}")
    old_net = pins[spare][1].get("CLK")
    new_net = pins[register][1].get("CLK")
    if old_net is None or new_net is None:
        sys.exit(f"no clock net on {spare if old_net is None else register}")

    with open(arguments.netlist) as handle:
        text = handle.read()
    start = re.search(r"\s" + re.escape(written(spare).strip()) + r"\s*\(", text)
    if not start:
        sys.exit(f"instance {spare} not found in the text")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    connection = re.compile(r"\.CLK\(\s*" + re.escape(written(old_net).strip()) + r"\s*\)")
    if len(connection.findall(statement)) != 1:
        sys.exit(f"no single CLK connection of {spare} to {old_net}")
    statement = connection.sub(lambda match: f".CLK({written(new_net)})", statement)
    with open(arguments.output, "w") as handle:
        handle.write(text[:start.start()] + statement + text[end:])
    print(f"{arguments.output}: {spare}/CLK moved from {old_net} to {new_net}, the clock net of {register}")


if __name__ == "__main__":
    main()
