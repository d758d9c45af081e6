#!/usr/bin/env python3
# =============================================================================
# check_clock_gating.py : gated flop share and clock-gate levels
# =============================================================================

import argparse
import collections
import os
import re
import sys

import check_common as common

NAME = "clock_gating"
LIMIT = 0.92

# Level 1 and level 2 gates of the top, by direction and unit
DIRECTIONS = {
    "encap": ["encap_ingress", "station_lookup", "tunnel_read", "encap_header", "encap_frag"],
    "decap": ["decap_ingress", "reasm", "decap_convert"],
}

# Spare flops have their clock pin tied low for a later metal-only change, so
# the check leaves out every flop named with this prefix, and only those. A
# used spare flop keeps its name and is counted once the change lists it.
SPARE_PREFIX = "spare_"

GATE_CELL = re.compile(r"ICGx\w*_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")


def wrapper_gate(name):
    return f"u_gate_{name}.u_icg"


def group_of(flop):
    parts = flop.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def unit_of(flop):
    parts = flop.split(".")
    return parts[0] if len(parts) > 1 else "(top)"


class Tracer:
    def __init__(self, netlist, drivers):
        self.netlist = netlist
        self.drivers = drivers
        self.alias = {}
        for left, right in netlist.assigns:
            lefts = left if isinstance(left, tuple) else (left,)
            rights = right if isinstance(right, tuple) else (right,)
            if len(lefts) == len(rights):
                for target, source in zip(lefts, rights):
                    self.alias[target] = source
        self.memo = {}

    # Returns (root port, gates from the port inward, inversions) for a net.
    def trace(self, net):
        steps = []
        while True:
            if net in self.memo:
                root, gates, inversions = self.memo[net]
                break
            if not isinstance(net, str) or net.startswith("const:"):
                raise common.CheckError(f"clock net '{net}' is not a single net")
            if self.netlist.ports.get(net) == "input":
                root, gates, inversions = net, (), 0
                break
            if net in self.alias:
                steps.append((net, None))
                net = self.alias[net]
                continue
            if net not in self.drivers:
                raise common.CheckError(f"clock net '{net}' has no driver")
            instance, _ = self.drivers[net]
            master, pins = self.netlist.instances[instance]
            if GATE_CELL.match(master):
                steps.append((net, ("gate", instance)))
                net = pins.get("CLK")
            elif PASS_CELL.match(master):
                steps.append((net, ("invert", instance) if "INV" in master else ("buffer", instance)))
                net = pins.get("A")
            else:
                raise common.CheckError(f"clock net '{net}' is driven by {master} {instance}")

        for step_net, step in reversed(steps):
            if step and step[0] == "gate":
                gates = gates + (step[1],)
            elif step and step[0] == "invert":
                inversions += 1
            self.memo[step_net] = (root, gates, inversions)
        return root, gates, inversions


def check(arguments):
    netlist = common.read_netlist(arguments.netlist)
    directions = common.read_lef_directions(common.platform_lefs(arguments.platform))
    drivers = netlist.output_pins(directions)
    tracer = Tracer(netlist, drivers)
    used = common.used_spares_of(netlist, arguments.used_spares)

    def on_tie(net):
        driver = drivers.get(net) if isinstance(net, str) else None
        return driver is not None and common.is_tie_cell(netlist.instances[driver[0]][0])

    # Spare flops against the list of used spares
    flops = {}
    spares = []
    used_flops = []
    listing_problems = []
    for name, (master, pins) in netlist.instances.items():
        if not common.flop_masters(master):
            continue
        if name.startswith(SPARE_PREFIX) and name not in used:
            spares.append(name)
            if arguments.used_spares and not on_tie(pins.get("CLK")):
                listing_problems.append(f"spare flop {name} has a clock but is not in the list of used spares")
            continue
        if "CLK" not in pins:
            raise common.CheckError(f"flop {name} ({master}) has no CLK pin")
        if name in used:
            used_flops.append(name)
            if on_tie(pins["CLK"]):
                listing_problems.append(f"used spare flop {name} still has its clock on the tie net")
                continue
        flops[name] = tracer.trace(pins["CLK"])
    if not flops:
        raise common.CheckError("no flops found")
    if arguments.excluded:
        os.makedirs(os.path.dirname(arguments.excluded) or ".", exist_ok=True)
        with open(arguments.excluded, "w") as out:
            out.write(f"# spare flops left out by scripts/check_clock_gating.py, {arguments.netlist}\n")
            out.writelines(name + "\n" for name in sorted(spares))

    gate_paths = {}
    for name, (master, pins) in netlist.instances.items():
        if GATE_CELL.match(master):
            gate_paths[name] = tracer.trace(pins["CLK"])

    # Share and depth
    gated = [name for name, (_, gates, _) in flops.items() if gates]
    share = len(gated) / len(flops)
    depth = collections.Counter(len(gates) for _, gates, _ in flops.values())
    roots = collections.Counter(root for root, _, _ in flops.values())
    odd = [name for name, (_, _, inversions) in flops.items() if inversions % 2]

    problems = listing_problems
    lines = ["Flops and gates", "---------------",
             f"netlist              {arguments.netlist}",
             f"flops                {len(flops)}",
             f"spare flops left out {len(spares)}"]
    if arguments.used_spares:
        lines.append(f"used spares          {len(used)} in {arguments.used_spares}, flops counted "
                     f"{', '.join(sorted(used_flops)) or 'none'}")
    lines += [f"clock gates          {len(gate_paths)}",
              f"gated flops          {len(gated)} ({100 * share:.2f}%, limit at least {100 * LIMIT:.0f}%)"]
    for root, count in sorted(roots.items()):
        lines.append(f"flops on {root:<11} {count}")
    lines.append("")
    lines.append("Gate levels on the path of each flop")
    lines.append("------------------------------------")
    for levels in sorted(depth):
        lines.append(f"{levels} gates              {depth[levels]}")
    if odd:
        problems.append(f"{len(odd)} flops see an inverted clock, for example {odd[0]}")
    if share < LIMIT:
        problems.append(f"gated share {100 * share:.2f}% is under {100 * LIMIT:.0f}%")

    # Level 1, 2 and 3 structure
    lines.append("")
    lines.append("Level structure")
    lines.append("---------------")
    for direction, units in DIRECTIONS.items():
        root_gate = wrapper_gate(direction)
        if root_gate not in gate_paths:
            problems.append(f"level 1 gate {root_gate} is missing")
            continue
        root, above, _ = gate_paths[root_gate]
        if root != "clk" or above:
            problems.append(f"level 1 gate {root_gate} is not fed straight from clk ({root}, {len(above)} gates above)")
        for unit in units:
            unit_gate = wrapper_gate(unit)
            if unit_gate not in gate_paths:
                problems.append(f"level 2 gate {unit_gate} is missing")
                continue
            if gate_paths[unit_gate][1] != (root_gate,):
                problems.append(f"level 2 gate {unit_gate} is not behind {root_gate} alone")
            level3 = [gate for gate, (_, above, _) in gate_paths.items() if above[-1:] == (unit_gate,)]
            members = [name for name in flops if unit_of(name) == f"u_{unit}"]
            behind = [name for name in members if unit_gate in flops[name][1]]
            three = [name for name in members if len(flops[name][1]) >= 3]
            lines.append(f"u_{unit:<17} level 3 gates {len(level3):5d}   flops {len(members):6d}"
                         f"   behind unit gate {len(behind):6d}   at 3 levels {len(three):6d}")
            if not level3:
                problems.append(f"unit {unit} has no level 3 gate behind {unit_gate}")
            if not members:
                problems.append(f"unit {unit} has no flops in the netlist")
            if len(behind) != len(members):
                problems.append(f"unit {unit}: {len(members) - len(behind)} flops are not behind {unit_gate}")

    # Ungated flops by group
    lines.append("")
    lines.append("Ungated flops by group")
    lines.append("----------------------")
    ungated = collections.defaultdict(list)
    for name, (_, gates, _) in flops.items():
        if not gates:
            ungated[group_of(name)].append(name)
    for group in sorted(ungated, key=lambda key: (-len(ungated[key]), key)):
        lines.append(f"{group:<48} {len(ungated[group])}")
    lines.append("")
    for group in sorted(ungated):
        for name in sorted(ungated[group]):
            lines.append(f"  {name}")

    lines = [f"problem: {problem}" for problem in problems] + ([""] if problems else []) + lines
    used_note = f", {len(used)} spares used ({len(used_flops)} flops)" if arguments.used_spares else ""
    figure = (f"{100 * share:.2f}% of {len(flops)} flops gated (limit at least {100 * LIMIT:.0f}%), "
              f"depth {dict(sorted(depth.items()))}, {len(spares)} spare flops left out{used_note}, "
              f"{len(problems)} problems")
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
