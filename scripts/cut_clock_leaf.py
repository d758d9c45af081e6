#!/usr/bin/env python3
# =============================================================================
# cut_clock_leaf.py : routed netlist copy with one clock leaf unloaded
# =============================================================================

import argparse
import collections
import re
import sys

import check_common as common

STATEMENT = re.compile(r"^\s*(?P<master>\w+)\s+(?P<name>\\\S+|\w+)\s*\((?P<pins>.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
CLOCK_BUFFER = re.compile(r"BUF\w*_ASAP7_75t_\w+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist with its clock tree")
    parser.add_argument("--out", required=True, help="faulty copy")
    parser.add_argument("--name", required=True, help="file that receives the name of the cut buffer")
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()

    # Clock buffers and the pins on each net
    buffers = {}
    loads = collections.defaultdict(list)
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group("master") in ("module", "input", "output", "wire", "assign"):
            continue
        master = match.group("master")
        name = match.group("name")
        pins = dict(PIN.findall(match.group("pins")))
        if CLOCK_BUFFER.match(master) and name.startswith("clkbuf_") and "A" in pins and "Y" in pins:
            buffers[name] = (pins["A"].strip(), pins["Y"].strip())
        for pin, net in pins.items():
            if pin != "Y":
                loads[net.strip()].append((master, pin))

    # A leaf drives register clock pins alone. The first leaf by name that has
    # a sibling leaf on the same input net hands its registers to that sibling,
    # so every register keeps its clock and only the buffer is left unloaded.
    def leaf(name):
        net_loads = loads.get(buffers[name][1], [])
        return len(net_loads) > 1 and all(common.flop_masters(master) and pin == "CLK"
                                          for master, pin in net_loads)

    leaves = sorted(name for name in buffers if leaf(name))
    by_input = collections.defaultdict(list)
    for name in leaves:
        by_input[buffers[name][0]].append(name)
    pairs = [(names[0], names[1]) for _, names in sorted(by_input.items()) if len(names) > 1]
    if not pairs:
        raise common.CheckError(f"{arguments.netlist}: no two register leaves share a clock net")
    cut, sibling = min(pairs)
    cut_net = buffers[cut][1]
    sibling_net = buffers[sibling][1]

    changed, count = re.subn(r"\.CLK\(" + re.escape(cut_net) + r"\)", f".CLK({sibling_net})", text)
    if count != len(loads[cut_net]):
        raise common.CheckError(f"moved {count} of {len(loads[cut_net])} loads of {cut_net}")
    with open(arguments.out, "w") as out:
        out.write(changed)
    with open(arguments.name, "w") as out:
        out.write(cut + "\n")
    print(f"wrote {arguments.out}: {count} registers of {cut} moved to {sibling}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except common.CheckError as error:
        print(f"cut_clock_leaf: {error}")
        sys.exit(1)
