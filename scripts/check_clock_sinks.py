#!/usr/bin/env python3
# =============================================================================
# check_clock_sinks.py : clock cells without a register or macro sink
# =============================================================================

import argparse
import collections
import os
import re
import sys

import check_common as common

NAME = "clock_sinks"
SPARE_PREFIX = "spare_"
ROOTS = ("clk", "pclk")

GATE_CELL = re.compile(r"ICGx\w*_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")
MACRO_CELL = re.compile(r"fakeram")

# Input and output pin of each kind of clock cell
GATE_PINS = ("CLK", "GCLK")
PASS_PINS = ("A", "Y")
REGISTER_CLOCK = "CLK"
MACRO_CLOCK = "clk"


def single_nets(connection):
    if isinstance(connection, tuple):
        return [net for net in connection if isinstance(net, str) and not net.startswith("const:")]
    if isinstance(connection, str) and not connection.startswith("const:"):
        return [connection]
    return []


class ClockTree:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.loads = collections.defaultdict(list)
        missing = set()
        for name, (master, pins) in netlist.instances.items():
            known = directions.get(master)
            if known is None:
                missing.add(master)
                continue
            for pin, connection in pins.items():
                if known.get(pin) != "INPUT":
                    continue
                for net in single_nets(connection):
                    self.loads[net].append((name, pin))
        if missing:
            raise common.CheckError(f"no LEF for cells {', '.join(sorted(missing)[:8])}")

        # An assign passes a net on under another name, and an output port is a
        # load of its own.
        for left, right in netlist.assigns:
            lefts = left if isinstance(left, tuple) else (left,)
            rights = right if isinstance(right, tuple) else (right,)
            if len(lefts) != len(rights):
                raise common.CheckError(f"assign of unequal widths: {left} = {right}")
            for target, source in zip(lefts, rights):
                if isinstance(source, str) and not source.startswith("const:"):
                    self.loads[source].append(("assign", target))
        for port, direction in netlist.ports.items():
            if direction == "output":
                width = netlist.widths.get(port)
                bits = common.bit_range(*width) if width else [None]
                for bit in bits:
                    net = port if bit is None else f"{port}[{bit}]"
                    self.loads[net].append(("port", net))

        self.cells = {}
        self.registers = {}
        self.macros = {}
        self.other_loads = collections.defaultdict(list)

    # Each clock cell records its root, input net, output net, its direct
    # loads and the clock cells that it drives.
    def walk(self):
        for root in ROOTS:
            if self.netlist.ports.get(root) != "input":
                raise common.CheckError(f"clock port {root} is not an input of {self.netlist.module}")
            pending = [(root, None)]
            while pending:
                net, parent = pending.pop()
                for load in self.net_loads(net):
                    self.visit(root, net, parent, load, pending)

    def net_loads(self, net):
        loads = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.loads.get(current, []):
                if load[0] == "assign":
                    stack.append(load[1])
                else:
                    loads.append(load)
        return loads

    def visit(self, root, net, parent, load, pending):
        name, pin = load
        owner = self.cells[parent] if parent else None
        if name == "port":
            self.other_loads[parent].append(f"output port {pin}")
            return
        master, pins = self.netlist.instances[name]
        kind = None
        if GATE_CELL.match(master) and pin == GATE_PINS[0]:
            kind, output = "gate", GATE_PINS[1]
        elif PASS_CELL.match(master) and pin == PASS_PINS[0]:
            kind, output = ("inverter" if "INV" in master else "buffer"), PASS_PINS[1]
        if kind:
            if name in self.cells:
                raise common.CheckError(f"clock cell {name} is reached twice (from {self.cells[name]['root']} "
                                        f"and {root}); the tree has a loop or joins two clocks")
            nets = single_nets(pins.get(output))
            self.cells[name] = {"root": root, "master": master, "kind": kind, "input": net,
                                "output": nets[0] if nets else None, "loads": 0, "children": [],
                                "registers": 0, "macros": 0}
            if owner:
                owner["children"].append(name)
            for output_net in nets:
                pending.append((output_net, name))
            return
        if common.flop_masters(master) and pin == REGISTER_CLOCK:
            self.registers[name] = root
            if owner:
                owner["registers"] += 1
        elif MACRO_CELL.search(master) and pin == MACRO_CLOCK:
            self.macros[name] = root
            if owner:
                owner["macros"] += 1
        else:
            self.other_loads[parent].append(f"{name}/{pin} ({master})")

    def count_loads(self):
        for name, cell in self.cells.items():
            if cell["output"] is None:
                continue
            cell["loads"] = len(self.net_loads(cell["output"]))

    # Sinks below each cell, children first
    def subtree_sinks(self):
        sinks = {}
        order = []
        stack = [name for name, cell in self.cells.items() if cell["input"] in ROOTS]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            order.append(name)
            stack.extend(self.cells[name]["children"])
        for name in reversed(order):
            cell = self.cells[name]
            sinks[name] = cell["registers"] + cell["macros"] + sum(sinks[child] for child in cell["children"])
        return sinks


def check(arguments):
    netlist = common.read_netlist(arguments.netlist)
    used = common.used_spares_of(netlist, arguments.used_spares)
    directions = common.read_lef_directions(common.platform_lefs(arguments.platform))
    tree = ClockTree(netlist, directions)
    tree.walk()
    tree.count_loads()
    sinks = tree.subtree_sinks()

    registers = {name for name, (master, _) in netlist.instances.items() if common.flop_masters(master)}
    macros = {name for name, (master, _) in netlist.instances.items() if MACRO_CELL.search(master)}
    if not tree.cells:
        raise common.CheckError("no clock cell found below clk or pclk")
    if not tree.registers:
        raise common.CheckError("no register clock pin reached from clk or pclk")

    # Cells without sinks
    no_load = sorted(name for name, cell in tree.cells.items() if cell["loads"] == 0)
    no_sink = sorted(name for name, cell in tree.cells.items() if cell["loads"] and sinks[name] == 0)

    # Clock gates and the tree builder's buffers that no clock port reaches
    off_tree = sorted(name for name, (master, _) in netlist.instances.items()
                      if name not in tree.cells
                      and (GATE_CELL.match(master) or (PASS_CELL.match(master) and name.startswith("clkbuf_"))))
    # Spare flops have their clock pin tied low until a metal change uses
    # them, so they are left out by their fixed prefix and listed. A used one
    # keeps its name, and the change's list puts it back on the tree.
    spares = sorted(name for name in registers if name.startswith(SPARE_PREFIX) and name not in used)
    used_flops = sorted(registers & used)
    unlisted = sorted(name for name in spares if name in tree.registers) if arguments.used_spares else []
    unclocked = sorted((registers | macros) - set(tree.registers) - set(tree.macros) - set(spares))
    if arguments.excluded:
        os.makedirs(os.path.dirname(arguments.excluded) or ".", exist_ok=True)
        with open(arguments.excluded, "w") as out:
            out.write(f"# spare flops left out by scripts/check_clock_sinks.py, {arguments.netlist}\n")
            out.writelines(name + "\n" for name in spares)

    problems = []
    for name in no_load:
        cell = tree.cells[name]
        problems.append(f"{cell['kind']} {name} ({cell['master']}) on {cell['root']}: output {cell['output']} "
                        f"has no load")
    for name in no_sink:
        cell = tree.cells[name]
        reached = tree.other_loads.get(name, [])
        problems.append(f"{cell['kind']} {name} ({cell['master']}) on {cell['root']}: {cell['loads']} loads, "
                        f"no register or macro clock pin below"
                        + (f" (drives {', '.join(reached[:4])})" if reached else ""))
    for name in off_tree:
        problems.append(f"clock cell {name} ({netlist.instances[name][0]}) is not reached from clk or pclk")
    for name in unclocked:
        problems.append(f"clock pin of {name} ({netlist.instances[name][0]}) is not reached from clk or pclk")
    for name in unlisted:
        problems.append(f"spare flop {name} is on the {tree.registers[name]} tree but not in the list of used spares")

    lines = ["Clock trees", "-----------", f"netlist              {arguments.netlist}"]
    for root in ROOTS:
        cells = [cell for cell in tree.cells.values() if cell["root"] == root]
        kinds = collections.Counter(cell["kind"] for cell in cells)
        lines.append(f"{root:<5} buffers {kinds['buffer']:6d}   inverters {kinds['inverter']:4d}   "
                     f"gates {kinds['gate']:5d}   registers {sum(1 for r in tree.registers.values() if r == root):6d}"
                     f"   macros {sum(1 for m in tree.macros.values() if m == root):3d}")
    lines.append(f"registers in the netlist {len(registers)}, macros {len(macros)}")
    if arguments.used_spares:
        lines.append(f"used spares {len(used)} in {arguments.used_spares}, flops on the tree "
                     + (", ".join(f"{name} ({tree.registers.get(name, 'none')})" for name in used_flops) or "none"))
    other = sum(len(loads) for loads in tree.other_loads.values())
    lines.append(f"other loads of clock nets {other}")
    for parent, loads in sorted(tree.other_loads.items(), key=lambda item: str(item[0])):
        for load in loads:
            lines.append(f"  {parent or 'port'} -> {load}")

    lines.append("")
    lines.append("Clock cells without a sink")
    lines.append("--------------------------")
    if not no_load and not no_sink:
        lines.append("none")
    for name in no_load + no_sink:
        cell = tree.cells[name]
        lines.append(f"{name:<40} {cell['master']:<24} {cell['root']:<5} in {cell['input']}  "
                     f"out {cell['output']}  loads {cell['loads']}  sinks {sinks[name]}")

    lines = [f"problem: {problem}" for problem in problems] + ([""] if problems else []) + lines
    figure = (f"{len(tree.cells)} clock cells, {len(no_load)} without load, {len(no_sink)} without a sink below, "
              f"{len(off_tree)} off the tree, {len(unclocked)} clock pins unreached, {len(spares)} spare flops left out")
    if arguments.used_spares:
        figure += f", {len(used)} spares used ({len(used_flops)} flops), {len(unlisted)} used flops not listed"
    return common.finish(NAME, not problems, figure, arguments.report, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--excluded", help="file that gets the names of the spare flops left out")
    parser.add_argument("--used-spares", help="list of the spares that a metal change uses")
    arguments = parser.parse_args()
    return common.run_guarded(NAME, arguments.report, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
