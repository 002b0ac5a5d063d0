"""Copies a gate-level netlist with one functional scan flop taken off its chain, for the chain trace to fail on."""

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
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    arguments = parser.parse_args()
    tracer = trace_chains.Tracer(arguments.netlist)
    flops, _, fault = tracer.chain(arguments.chain)
    if fault:
        sys.exit(fault)

    # The flop must drive its successor's SI directly, so the successor can take the flop's own SI net.
    pins = tracer.instances
    for position in range(len(flops) // 2, len(flops) - 1):
        flop, successor = flops[position], flops[position + 1]
        if flop.startswith(trace_chains.SPARE_PREFIX):
            continue
        if pins[successor][1]["SI"] == pins[flop][1]["QN"]:
            break
    else:
        sys.exit(f"no flop in the second half of chain {arguments.chain} drives its successor directly")
    old_net = pins[successor][1]["SI"]
    new_net = pins[flop][1]["SI"]

    with open(arguments.netlist) as handle:
        text = handle.read()
    start = re.search(r"\s" + re.escape(written(successor).strip()) + r"\s*\(", text)
    if not start:
        sys.exit(f"instance {successor} not found in the text")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    connection = re.compile(r"\.SI\(\s*" + re.escape(written(old_net).strip()) + r"\s*\)")
    if len(connection.findall(statement)) != 1:
        sys.exit(f"no single SI connection of {successor} to {old_net}")
    statement = connection.sub(lambda match: f".SI({written(new_net)})", statement)
    with open(arguments.output, "w") as handle:
        handle.write(text[:start.start()] + statement + text[end:])
    print(f"{arguments.output}: {flop} taken off chain {arguments.chain}, "
          f"{successor}/SI moved from {old_net} to {new_net}")


if __name__ == "__main__":
    main()
