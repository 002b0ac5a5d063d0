"""Copies the netlist with enables or the workload case with one fault, for scripts/enable_shares.py to fail on."""

import argparse
import collections
import json
import os
import shutil
import sys


def netlist_copy(case, source, copy):
    with open(os.path.join(source, "enables.json")) as handle:
        text = handle.read()
    os.makedirs(copy)
    os.symlink(os.path.abspath(os.path.join(source, "enables.v")), os.path.join(copy, "enables.v"))
    if case == "truncated":
        with open(os.path.join(copy, "enables.json"), "w") as handle:
            handle.write(text[:len(text) // 2])
        return "the json cut in half"

    # The enable of the largest group loses its name in the json alone, so the Verilog has no such net.
    design = json.loads(text)
    top = next(name for name, module in design["modules"].items() if module["attributes"].get("top"))
    module = design["modules"][top]
    enables = collections.Counter(cell["connections"]["E"][0] for cell in module["cells"].values()
                                  if cell["type"].startswith("$_DFFE_"))
    wires = module["netnames"]
    for bit, _ in enables.most_common():
        names = [name for name, wire in wires.items() if wire["bits"] == [bit]]
        if names and not any(bit in wire["bits"] and wire["bits"] != [bit] for wire in wires.values()):
            break
    else:
        sys.exit("no enable net that only one-bit wires name")
    for name in names:
        wires[name + "_renamed"] = wires.pop(name)
    with open(os.path.join(copy, "enables.json"), "w") as handle:
        json.dump(design, handle)
    return f"{', '.join(names)} renamed in the json"


def case_copy(source, copy):
    shutil.copytree(source, copy)
    path = os.path.join(copy, "expect.hex")
    with open(path) as handle:
        words = handle.readlines()

    # one bit of the 100th expected word
    value = int(words[99], 16) ^ 1
    words[99] = f"{value:0{len(words[99].strip())}x}\n"
    with open(path, "w") as handle:
        handle.writelines(words)
    return "bit 0 of expected word 100 inverted"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=("truncated", "enable_renamed", "wrong_word"))
    parser.add_argument("source", help="the folder of enables.json and enables.v, or for wrong_word a case folder")
    parser.add_argument("copy", help="the folder to write, which must not exist")
    args = parser.parse_args()
    if os.path.exists(args.copy):
        sys.exit(f"{args.copy} exists")
    if args.case == "wrong_word":
        fault = case_copy(args.source, args.copy)
    else:
        fault = netlist_copy(args.case, args.source, args.copy)
    print(f"{args.case}: {args.copy}, {fault}")


if __name__ == "__main__":
    main()
