#!/usr/bin/env python3
# ============================================================================
# break_netlist.py : one scan fault in a copy of a netlist
# ============================================================================

import argparse
import re
import sys


def read_chain(path, chain):
    flops = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == str(chain):
                flops.append(fields[1].replace("\\", ""))
    return flops


def instance_span(text, name):
    written = "\\" + name + " " if re.search(r"[^A-Za-z0-9_$]", name) else name
    start = text.find(" " + written + " (")
    if start < 0:
        sys.exit(f"instance {name} not found")
    return start, text.index(";", start)


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^)]*)\)", text[start:end])
    return match.group(1).strip()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has {count} {pin} pins")
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan fault")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=["moved-scan-input", "scan-enable-low", "scan-input-to-data"], required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = read_chain(arguments.chains, arguments.chain)
    if len(flops) < 3:
        sys.exit(f"chain {arguments.chain} has {len(flops)} flops in {arguments.chains}")
    middle = len(flops) // 2
    target = flops[middle]

    # The middle flop takes the scan input of the flop before it, so that
    # one flop drops out of the chain
    if arguments.fault == "moved-scan-input":
        net = pin_net(text, flops[middle - 1], "SI")
        text = set_pin(text, target, "SI", net)
        print(f"{target}: SI moved to {net}, the scan input of {flops[middle - 1]}")
    elif arguments.fault == "scan-enable-low":
        text = set_pin(text, target, "SE", "1'b0")
        print(f"{target}: SE tied low")
    else:
        # The chain's scan input also reaches a flop's data pin, so that it
        # would carry into the functional state
        net = pin_net(text, flops[0], "SI")
        text = set_pin(text, target, "D", net)
        print(f"{target}: D moved to {net}, the scan input of {flops[0]}")

    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
