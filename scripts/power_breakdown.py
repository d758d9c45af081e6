#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : clock and data power by place in the tree
# =============================================================================

import argparse
import collections
import concurrent.futures
import gzip
import math
import os
import re
import statistics
import sys

import check_common as common
import check_power

NAME = "power_breakdown"
DIRECTIONS = ("encap", "decap", "clk", "pclk")
ROOT_GATES = {"u_gate_encap.u_icg": "encap", "u_gate_decap.u_icg": "decap"}
SPARE_PREFIX = "spare_"
UNIT_GATE = re.compile(r"u_gate_\w+\.u_icg$")
GATE_CELL = re.compile(r"ICGx\w*_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")
MACRO_CELL = re.compile(r"fakeram")
PHYSICAL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7")
NUMBER = check_power.NUMBER

# places in the tree, from the ports down
TRUNK, LEVEL1, BELOW1, LEVEL2, BELOW2, LEVEL3, BELOW3, PINS = range(8)
PLACES = ("trunk, above level 1", "level 1 gates", "between level 1 and 2", "level 2 gates",
          "between level 2 and 3", "level 3 gates", "below level 3", "register clock pins")
BUFFER_PLACE = {0: TRUNK, 1: BELOW1, 2: BELOW2, 3: BELOW3}

# Stated SRAM power at full enable, scaled by the enable duty
SRAM_MW = {"fakeram7_256x256": 4.55, "fakeram_256x64": 1.36}

# lever (a): gates of at most this many sinks drive them straight
DIRECT_SINKS = 16
# lever (c): the root buffer taken down to this cell
SMALL_ROOT = "BUFx6f_ASAP7_75t_SL"
SINK_BINS = ((1, 1), (2, 3), (4, 7), (8, 16), (17, 32), (33, 64), (65, 10 ** 9))
DUTY_BINS = (("0", 0.0, 0.0), ("0-1%", 0.0, 0.01), ("1-5%", 0.01, 0.05), ("5-10%", 0.05, 0.10),
             ("10-25%", 0.10, 0.25), ("25-50%", 0.25, 0.50), ("50-75%", 0.50, 0.75),
             ("75-99.9%", 0.75, 0.999), ("every cycle", 0.999, 1.0))


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_instance_power(path, netlist):
    # internal, switching and leakage in mW for every instance of the netlist
    if not os.path.isfile(path):
        raise common.CheckError(f"missing instance report {path}")
    powers = {}
    row = re.compile(rf"^({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
    with open(path) as report:
        for raw in report:
            line = raw.strip()
            if not line or set(line) == {"-"} or line.startswith("Internal") or line.startswith("Power"):
                continue
            match = row.match(line)
            if not match:
                raise common.CheckError(f"{path}: unparsed line '{line[:80]}'")
            name = match.group(5).replace("\\", "")
            if name not in netlist.instances:
                raise common.CheckError(f"{path}: instance {name} is not in the netlist")
            if name in powers:
                raise common.CheckError(f"{path}: instance {name} listed twice")
            internal, switching, leakage, total = (float(value) * 1e3 for value in match.groups()[:4])
            if abs(internal + switching + leakage - total) > 1e-6 + 1e-4 * abs(total):
                raise common.CheckError(f"{path}: instance {name} columns do not add to its total")
            powers[name] = (internal, switching, leakage)
    missing = [name for name in netlist.instances if name not in powers]
    if missing:
        raise common.CheckError(f"{path}: {len(missing)} instances of the netlist have no power, "
                                f"first {', '.join(sorted(missing)[:5])}")
    return powers


def read_placement(path, netlist):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing layout {path}")
    places = {}
    scale = None
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = component.match(line)
                if not match:
                    raise common.CheckError(f"{path}: unplaced or unparsed component '{line.strip()[:80]}'")
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
                if netlist.instances.get(name, (None,))[0] != match.group(2):
                    raise common.CheckError(f"{path}: component {name} ({match.group(2)}) does not match "
                                            f"the netlist")
    if scale is None or not places:
        raise common.CheckError(f"{path}: no units or no components")
    if len(places) != len(netlist.instances):
        raise common.CheckError(f"{path}: {len(places)} components, the netlist has {len(netlist.instances)}")
    return places


# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

class ClockTree:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.outputs = {}
        self.sinks = collections.defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            known = directions.get(master)
            if known is None:
                raise common.CheckError(f"no LEF for cell {master}")
            for pin, net in pins.items():
                if not isinstance(net, str) or net.startswith("const:"):
                    continue
                if known.get(pin) == "OUTPUT":
                    self.outputs.setdefault(name, []).append(net)
                elif known.get(pin) == "INPUT":
                    self.sinks[net].append((name, pin))

        # each cell of the tree: direction, nearest gate above, level of that gate
        self.direction = {}
        self.gate_above = {}
        self.level = {}
        self.buffers = set()
        self.gates = set()
        self.registers = {}
        for port in ("clk", "pclk"):
            if netlist.ports.get(port) != "input":
                raise common.CheckError(f"no input port {port}")
            self.walk(port)
        for name in ROOT_GATES:
            if name not in self.gates:
                raise common.CheckError(f"level 1 gate {name} is not in the clock tree")
        for name, (master, pins) in netlist.instances.items():
            if GATE_CELL.match(master) and name not in self.gates:
                raise common.CheckError(f"clock gate {name} is not reached from a clock port")
            # Spare flops have their clock pin tied low until a metal change
            # uses them, so they are no part of the tree.
            if common.flop_masters(master) and name not in self.registers and not name.startswith(SPARE_PREFIX):
                raise common.CheckError(f"register {name} is not reached from a clock port")

        # children of each gate and sink counts
        self.children = collections.defaultdict(list)
        for name in list(self.buffers) + list(self.gates) + list(self.registers):
            self.children[self.gate_above[name]].append(name)
        self.sink_count = {gate: sum(1 for child in self.children[gate] if child not in self.buffers)
                           for gate in self.gates}

    def gate_level(self, name, above):
        if name in ROOT_GATES:
            return 1
        if UNIT_GATE.match(name) and above in ROOT_GATES:
            return 2
        return 3

    def walk(self, port):
        pending = [(port, None, port)]
        seen = {port}
        while pending:
            net, above, direction = pending.pop()
            for name, pin in self.sinks.get(net, ()):
                master = self.netlist.instances[name][0]
                if GATE_CELL.match(master) and pin == "CLK":
                    level = self.gate_level(name, above)
                    below = ROOT_GATES.get(name, direction)
                    self.gates.add(name)
                    self.level[name] = level
                    onward = name
                elif BUFFER_CELL.match(master):
                    self.buffers.add(name)
                    below = direction
                    onward = above
                elif (common.flop_masters(master) and pin == "CLK") or (MACRO_CELL.match(master) and pin == "clk"):
                    self.registers[name] = net
                    self.direction[name] = direction
                    self.gate_above[name] = above
                    continue
                else:
                    raise common.CheckError(f"clock net {net} drives {master} {name}.{pin}")
                if name in self.direction:
                    raise common.CheckError(f"clock cell {name} is reached twice")
                self.direction[name] = below if GATE_CELL.match(master) else direction
                self.gate_above[name] = above
                for out in self.outputs.get(name, ()):
                    if out not in seen:
                        seen.add(out)
                        pending.append((out, onward, self.direction[name]))

    def place(self, name):
        if name in self.gates:
            return (LEVEL1, LEVEL2, LEVEL3)[self.level[name] - 1]
        if name in self.buffers:
            above = self.gate_above[name]
            return BUFFER_PLACE[self.level[above] if above else 0]
        return PINS

    def clock_net(self, name):
        return self.outputs[name][0]

    def below(self, gate):
        # buffers under a gate down to its sinks, and the sinks
        buffers = [child for child in self.children[gate] if child in self.buffers]
        sinks = [child for child in self.children[gate] if child not in self.buffers]
        return buffers, sinks


# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

def scan_dump(path, watched_rises, change_nets, work_sets, levels):
    # Rises and changes of nets and, for each entry of work_sets, the clk
    # cycles in which its gate passed the clock and something below used it,
    # with the rises of the gates below it in the cycles that nothing used.
    with open(path, "rb", buffering=1 << 22) as dump:
        _, nets = check_power.read_header(dump)
        codes = {name.replace("\\", ""): code for code, name in nets.items()}
        wanted = {"clk"} | set(watched_rises) | set(change_nets) | set(levels)
        missing = sorted(name for name in wanted if name not in codes)
        if missing:
            raise common.CheckError(f"{path}: {len(missing)} nets are not in the dump, first "
                                    f"{', '.join(missing[:5])}")
        clock = codes["clk"]
        rise_code = {codes[name]: name for name in watched_rises}
        change_code = {codes[name]: name for name in change_nets}
        level_code = {codes[name]: name for name in levels}
        rises = collections.Counter()
        changes = collections.Counter()
        value = dict.fromkeys(levels, b"x")
        before = dict(value)
        high = collections.Counter()
        risen = set()
        changed = set()
        clock_rose = False
        open_cycles = collections.Counter()
        used_cycles = collections.Counter()
        wasted = collections.defaultdict(collections.Counter)
        cycles = 0
        initial = False

        def close_step():
            if not clock_rose:
                return
            for key, (net, rise_nets, change_set, level_set, below_nets) in work_sets.items():
                if net not in risen:
                    continue
                open_cycles[key] += 1
                if (risen & rise_nets) or (changed & change_set) or \
                        any(before[level] == b"1" for level in level_set):
                    used_cycles[key] += 1
                else:
                    wasted[key].update(risen & below_nets)

        for raw in dump:
            first = raw[:1]
            if first == b"#":
                close_step()
                before = dict(value)
                risen = set()
                changed = set()
                clock_rose = False
                continue
            if first == b"$":
                initial = raw.startswith(b"$dumpvars") or (initial and not raw.startswith(b"$end"))
                continue
            if first not in (b"0", b"1", b"x", b"z"):
                continue
            code = raw[1:].rstrip()
            if code in level_code:
                value[level_code[code]] = first
            if initial:
                continue
            if code == clock and first == b"1":
                clock_rose = True
                cycles += 1
                for level in levels:
                    if before[level] == b"1":
                        high[level] += 1
            if code in rise_code and first == b"1":
                rises[rise_code[code]] += 1
                risen.add(rise_code[code])
            if code in change_code:
                changes[change_code[code]] += 1
                changed.add(change_code[code])
        close_step()
    if cycles == 0:
        raise common.CheckError(f"{path}: clk never rises")
    return {"cycles": cycles, "rises": rises, "changes": changes, "high": high,
            "open": open_cycles, "used": used_cycles, "wasted": dict(wasted)}


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def spanning_length(points):
    # rectilinear minimum spanning tree, an upper bound of the Steiner length
    if len(points) < 2:
        return 0.0
    distance = [math.inf] * len(points)
    distance[0] = 0.0
    done = [False] * len(points)
    total = 0.0
    for _ in points:
        index = min((i for i in range(len(points)) if not done[i]), key=lambda i: distance[i])
        done[index] = True
        total += distance[index]
        for other in range(len(points)):
            if not done[other]:
                step = abs(points[index][0] - points[other][0]) + abs(points[index][1] - points[other][1])
                distance[other] = min(distance[other], step)
    return total


def fit_two(rows):
    # least squares of y = a * n + b * length through the origin
    snn = sum(n * n for n, _, _ in rows)
    sll = sum(length * length for _, length, _ in rows)
    snl = sum(n * length for n, length, _ in rows)
    sny = sum(n * y for n, _, y in rows)
    sly = sum(length * y for _, length, y in rows)
    determinant = snn * sll - snl * snl
    if len(rows) < 10 or determinant <= 0:
        raise common.CheckError(f"too few samples ({len(rows)}) for a fit")
    return (sny * sll - sly * snl) / determinant, (snn * sly - snl * sny) / determinant


# -----------------------------------------------------------------------------
# Breakdown
# -----------------------------------------------------------------------------

def parse_window(entry):
    name, _, files = entry.partition("=")
    parts = files.split(",")
    if not name or len(parts) != 2 or not all(parts):
        raise common.CheckError(f"--window {entry}: expected NAME=INSTANCE_REPORT,DUMP")
    return name, parts[0], parts[1]


def mw(value):
    return f"{value:9.3f}"


def breakdown(arguments):
    windows = [parse_window(entry) for entry in arguments.window]
    if not windows:
        raise common.CheckError("no --window given")
    for _, report, dump in windows:
        for path in (report, dump):
            if not os.path.isfile(path):
                raise common.CheckError(f"missing {path}")

    netlist = common.read_netlist(arguments.netlist)
    directions = common.read_lef_directions(common.platform_lefs(arguments.platform))
    tree = ClockTree(netlist, directions)
    placement = read_placement(arguments.def_file, netlist)

    # nets watched in the dumps
    flops = [name for name in tree.registers if common.flop_masters(netlist.instances[name][0])]
    macros = [name for name in tree.registers if MACRO_CELL.match(netlist.instances[name][0])]
    flop_outputs = {}
    for name in flops:
        outs = tree.outputs.get(name, [])
        if not outs:
            raise common.CheckError(f"register {name} drives no net")
        flop_outputs[name] = outs[0]
    enables = {}
    for name in macros:
        net = netlist.instances[name][1].get("ce_in")
        if not isinstance(net, str):
            raise common.CheckError(f"macro {name} has no ce_in net")
        enables[name] = net
    clock_nets = {name: tree.clock_net(name) for name in tree.gates | tree.buffers}
    register_clock = dict(tree.registers)

    # Gates of levels 1 and 2 with what below them uses a clock edge. A cycle
    # is used when a level 3 gate below opens (the present enables), or when
    # a register below changes or a macro is enabled (the bound).
    work_sets = {}
    for gate in tree.gates:
        if tree.level[gate] == 3:
            continue
        level3, near, direct, every, level_set = set(), set(), set(), set(), set()
        stack = [(gate, True)]
        while stack:
            above, straight = stack.pop()
            for child in tree.children[above]:
                if child in tree.buffers:
                    continue
                if child in tree.gates:
                    if tree.level[child] == 3:
                        level3.add(clock_nets[child])
                        if straight:
                            near.add(clock_nets[child])
                    stack.append((child, straight and tree.level[child] < 3))
                elif child in flop_outputs:
                    every.add(flop_outputs[child])
                    if straight:
                        direct.add(flop_outputs[child])
                else:
                    level_set.add(enables[child])
        work_sets[(gate, "gates")] = (clock_nets[gate], level3, direct, level_set, set())
        work_sets[(gate, "state")] = (clock_nets[gate], set(), every, level_set, near)

    watched = set(clock_nets.values()) | set(register_clock.values())
    powers = {name: read_instance_power(report, netlist) for name, report, _ in windows}
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        scans = {name: pool.submit(scan_dump, dump, sorted(watched), sorted(set(flop_outputs.values())),
                                   work_sets, sorted(set(enables.values())))
                 for name, _, dump in windows}
        activity = {name: scans[name].result() for name in scans}

    lines = [f"netlist    {arguments.netlist}",
             f"layout     {arguments.def_file}"]
    for name, report, dump in windows:
        lines.append(f"window     {name}: {report}, {dump}, {activity[name]['cycles']} clk cycles")
    lines += ["",
              f"Clock tree: {len(tree.gates)} gates, {len(tree.buffers)} buffers, {len(flops)} flops, "
              f"{len(macros)} macros.", ""]

    names = [name for name, _, _ in windows]
    tables = {name: window_tables(tree, netlist, powers[name], activity[name], flop_outputs, enables,
                                  register_clock)
              for name in names}
    lines += place_tables(names, tables)
    lines += buffer_tables(tree, netlist, names, powers)
    lines += gate_tables(tree, netlist, names, powers, activity, clock_nets)
    lever_lines, missed = lever_estimates(tree, netlist, placement, arguments.platform, names, powers, activity,
                                          clock_nets, flop_outputs, tables,
                                          check_power.design_clock_period_ns(arguments.design))
    lines += lever_lines
    figure = ", ".join(f"{name} {tables[name]['cells']:.2f} mW of cells, "
                       f"{sum(tables[name]['places'].values()):.2f} of clock" for name in names)
    if missed:
        figure += f"; levers {' '.join(missed)} not estimated"
    return common.finish(NAME, True, figure, arguments.report, lines)


def window_tables(tree, netlist, powers, activity, flop_outputs, enables, register_clock):
    table = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    data = collections.defaultdict(float)
    cells = 0.0
    cycles = activity["cycles"]
    for name, (internal, switching, leak) in powers.items():
        master = netlist.instances[name][0]
        if MACRO_CELL.match(master):
            continue
        cells += internal + switching + leak
        if name in tree.gates or name in tree.buffers:
            table[(tree.place(name), tree.direction[name])] += internal + switching
            leakage["clock tree"] += leak
        elif name in tree.registers:
            table[(PINS, tree.direction[name])] += internal
            data["register outputs"] += switching
            leakage["registers"] += leak
        else:
            data["logic"] += internal + switching
            leakage["logic" if not PHYSICAL_CELL.match(master) else "fill and tap"] += leak

    # register clock pins: energy of a clock edge on flops whose output never changed
    per_edge = collections.defaultdict(list)
    for name, net in flop_outputs.items():
        edges = activity["rises"][register_clock[name]]
        if edges > 0 and activity["changes"][net] == 0:
            per_edge[netlist.instances[name][0]].append(powers[name][0] / edges)
    edge_energy = {master: statistics.median(values) for master, values in per_edge.items()}
    clock_part = collections.defaultdict(float)
    unmeasured = 0
    for name in flop_outputs:
        master = netlist.instances[name][0]
        if master not in edge_energy:
            unmeasured += activity["rises"][register_clock[name]] > 0
        else:
            clock_part[tree.direction[name]] += edge_energy[master] * activity["rises"][register_clock[name]]
    sram = 0.0
    for name, net in enables.items():
        sram += SRAM_MW[netlist.instances[name][0]] * activity["high"][net] / cycles
    return {"places": table, "leakage": leakage, "data": data, "cells": cells, "edge_energy": edge_energy,
            "clock_part": clock_part, "sram": sram, "unmeasured": unmeasured}


def place_tables(names, tables):
    lines = ["Clock power in mW (internal and switching) by place in the tree and by direction. The",
             "register clock pins are the flops' internal power, which the power report books under",
             "Sequential. The clk column holds the part of clk that no level 1 gate passes."]
    for name in names:
        table = tables[name]["places"]
        lines += ["", f"window {name}",
                  f"{'place':<24}" + "".join(f"{direction:>9}" for direction in DIRECTIONS) + f"{'all':>9}"]
        for place, label in enumerate(PLACES):
            row = [table[(place, direction)] for direction in DIRECTIONS]
            lines.append(f"{label:<24}" + "".join(mw(value) for value in row) + mw(sum(row)))
        sums = [sum(table[(place, direction)] for place in range(len(PLACES))) for direction in DIRECTIONS]
        lines.append(f"{'clock, all places':<24}" + "".join(mw(value) for value in sums) + mw(sum(sums)))
        part = tables[name]["clock_part"]
        lines.append(f"{'  of it clock edges':<24}" + "".join(mw(part[direction]) for direction in DIRECTIONS)
                     + mw(sum(part.values())))

    lines += ["", "The clock edges row is the part of the register clock pins that a clock edge costs with the",
              "data held, taken per flop cell from flops whose output never changed in the window. Clocked",
              "flops of a cell without such a flop are left out of it: "
              + ", ".join(f"{tables[name]['unmeasured']} in {name}" for name in names) + ".",
              "",
              "Standard-cell power by kind in mW, and the SRAM estimate apart (stated power at full enable",
              "times the share of cycles with ce_in high at the clk edge).",
              "",
              f"{'kind':<34}" + "".join(f"{name:>9}" for name in names)]
    rows = [("clock tree, dynamic", lambda t: sum(v for (p, _), v in t["places"].items() if p != PINS)),
            ("register clock pins", lambda t: sum(v for (p, _), v in t["places"].items() if p == PINS)),
            ("data, register outputs", lambda t: t["data"]["register outputs"]),
            ("data, logic", lambda t: t["data"]["logic"]),
            ("leakage, clock tree", lambda t: t["leakage"]["clock tree"]),
            ("leakage, registers", lambda t: t["leakage"]["registers"]),
            ("leakage, logic", lambda t: t["leakage"]["logic"]),
            ("leakage, fill and tap", lambda t: t["leakage"]["fill and tap"]),
            ("standard cells", lambda t: t["cells"]),
            ("SRAM estimate", lambda t: t["sram"])]
    for label, value in rows:
        lines.append(f"{label:<34}" + "".join(mw(value(tables[name])) for name in names))
    for name in names:
        table = tables[name]
        parts = sum(table["places"].values()) + sum(table["data"].values()) + sum(table["leakage"].values())
        if abs(parts - table["cells"]) > 1e-6 * max(1.0, table["cells"]):
            raise common.CheckError(f"window {name}: the parts add to {parts:.4f} mW, the cells to "
                                    f"{table['cells']:.4f} mW")
    return lines + [""]


def cell_size(master):
    return master.split("_ASAP7")[0]


def buffer_tables(tree, netlist, names, powers):
    lines = ["Clock buffers by place and size: count and power in mW (internal, switching and leakage).",
             "",
             f"{'place':<24}{'cell':<10}{'count':>7}" + "".join(f"{name:>9}" for name in names)]
    groups = collections.defaultdict(list)
    for name in tree.buffers:
        groups[(tree.place(name), cell_size(netlist.instances[name][0]))].append(name)
    for (place, size) in sorted(groups):
        members = groups[(place, size)]
        lines.append(f"{PLACES[place]:<24}{size:<10}{len(members):>7}"
                     + "".join(mw(sum(sum(powers[name][member]) for member in members)) for name in names))
    lines.append(f"{'all buffers':<34}{len(tree.buffers):>7}"
                 + "".join(mw(sum(sum(powers[name][member]) for member in tree.buffers)) for name in names))
    return lines + [""]


def subtree_power(tree, power, gate):
    buffers, _ = tree.below(gate)
    return sum(power[gate]) + sum(sum(power[buffer]) for buffer in buffers)


def gate_tables(tree, netlist, names, powers, activity, clock_nets):
    gates = sorted(tree.gates)
    lines = ["Clock gates of every level by sink count (flops, macros and gates below the gate before the",
             "next gate), with the buffers below them and the power of gate and buffers in mW.",
             "",
             f"{'sinks':<10}{'gates':>7}{'buffers':>9}{'BUFx24':>8}" + "".join(f"{name:>9}" for name in names)]
    for low, high in SINK_BINS:
        members = [gate for gate in gates if low <= tree.sink_count[gate] <= high]
        buffers = [buffer for gate in members for buffer in tree.below(gate)[0]]
        roots = [buffer for buffer in buffers if netlist.instances[buffer][0].startswith("BUFx24")]
        label = f"{low}" if low == high else (f"{low}-{high}" if high < 10 ** 9 else f"{low}+")
        lines.append(f"{label:<10}{len(members):>7}{len(buffers):>9}{len(roots):>8}"
                     + "".join(mw(sum(subtree_power(tree, powers[name], gate) for gate in members))
                               for name in names))
    zero = [gate for gate in tree.gates if tree.sink_count[gate] == 0]
    lines += ["", f"Gates with no sink: {len(zero)}.", "",
              "Level 3 gates by duty, the share of clk cycles in which the gate passes the clock (rises of",
              "its output in the dump): count, and power of gates and buffers below in mW.", "",
              f"{'duty':<14}" + "".join(f"{name:>8}{'mW':>9}" for name in names)]
    level3 = [gate for gate in tree.gates if tree.level[gate] == 3]
    for label, low, high in DUTY_BINS:
        row = f"{label:<14}"
        for name in names:
            members = []
            for gate in level3:
                duty = activity[name]["rises"][clock_nets[gate]] / activity[name]["cycles"]
                if (duty == 0.0) if high == 0.0 else (low < duty <= high):
                    members.append(gate)
            row += f"{len(members):>8}" + mw(sum(subtree_power(tree, powers[name], gate) for gate in members))
        lines.append(row)
    lines.append("")
    lines += ["Level 1 and level 2 gates: duty in each window.", "",
              f"{'gate':<32}" + "".join(f"{name:>9}" for name in names)]
    for gate in sorted(tree.gates, key=lambda gate: (tree.level[gate], gate)):
        if tree.level[gate] < 3:
            lines.append(f"{gate:<32}" + "".join(
                f"{100 * activity[name]['rises'][clock_nets[gate]] / activity[name]['cycles']:>8.1f}%"
                for name in names))
    return lines + [""]


# -----------------------------------------------------------------------------
# Levers
# -----------------------------------------------------------------------------

class Lever:
    def __init__(self, label):
        self.label = label
        self.saved = {}
        self.notes = []
        self.reason = None


def lever_estimates(tree, netlist, placement, platform, names, powers, activity, clock_nets, flop_outputs,
                    tables, period_ns):
    # A lever that cannot be estimated on this layout is listed with its reason.
    window_ns = {name: activity[name]["cycles"] * period_ns for name in names}
    small = [gate for gate in tree.gates if tree.level[gate] == 3 and tree.sink_count[gate] <= DIRECT_SINKS
             and tree.below(gate)[0]]
    levers = []
    steps = [(f"(a) no buffers below level 3 gates of <= {DIRECT_SINKS} sinks ({len(small)} gates)",
              lambda lever: lever_direct(lever, tree, placement, names, powers, activity, clock_nets, window_ns,
                                         small))]
    steps += [(label, lambda lever, kind=kind: lever_shut(lever, kind, tree, netlist, names, powers, activity,
                                                          clock_nets, flop_outputs, tables))
              for kind, label in (("gates", "(b) decap level 1, 2 gates shut when no level 3 gate opens"),
                                  ("state", "(b) decap level 1, 2 gates shut when no register changes"))]
    steps += [(f"(c) BUFx24 roots to {cell_size(SMALL_ROOT)}",
               lambda lever: lever_roots(lever, tree, netlist, platform, names, powers, activity, clock_nets,
                                         window_ns, set(small))),
              ("(d) clock buffers that drive no sink",
               lambda lever: lever_idle(lever, tree, names, powers, clock_nets))]
    for label, step in steps:
        lever = Lever(label)
        try:
            step(lever)
        except common.CheckError as error:
            lever.reason = str(error)
        levers.append(lever)

    lines = ["Estimated savings of four changes to the clock tree, in mW of standard-cell power.", "",
             f"{'lever':<58}" + "".join(f"{name:>9}" for name in names)]
    for lever in levers:
        if lever.reason:
            lines.append(f"{lever.label:<58} not estimated: {lever.reason}")
        else:
            lines.append(f"{lever.label:<58}" + "".join(mw(lever.saved[name]) for name in names))
    for lever in levers:
        if lever.notes:
            lines += [""] + lever.notes
    return lines + [""], [lever.label.split()[0] for lever in levers if lever.reason]


def lever_direct(lever, tree, placement, names, powers, activity, clock_nets, window_ns, small):
    if not small:
        lever.saved = dict.fromkeys(names, 0.0)
        return

    # switching energy of a leaf net per cycle, by sinks and wire
    rows = []
    for name in names:
        for buffer in tree.buffers:
            if tree.place(buffer) != BELOW3:
                continue
            sinks = [sink for sink, _ in tree.sinks[clock_nets[buffer]]]
            edges = activity[name]["rises"][clock_nets[buffer]]
            if not sinks or edges == 0 or any(sink in tree.buffers for sink in sinks):
                continue
            length = spanning_length([placement[buffer]] + [placement[sink] for sink in sinks])
            rows.append((len(sinks), length, powers[name][buffer][1] / edges * window_ns[name] * 1e3))
    per_pin, per_um = fit_two(rows)

    # Internal energy of a level 3 gate, fitted as a share for each cycle
    # that its parent passes and one for each cycle that it passes itself,
    # for gates that drive flops straight and for those that drive a buffer.
    gate_rows = {True: [], False: []}
    for name in names:
        for gate in tree.gates:
            parent = tree.gate_above[gate]
            parent_edges = activity[name]["rises"][clock_nets[parent]] if parent else activity[name]["cycles"]
            if tree.level[gate] == 3 and parent_edges:
                straight = not tree.below(gate)[0]
                gate_rows[straight].append((parent_edges, activity[name]["rises"][clock_nets[gate]],
                                            powers[name][gate][0] * window_ns[name] * 1e3))
    gate_fit = {straight: fit_two(rows) for straight, rows in gate_rows.items()}
    gate_extra_fj = gate_fit[True][1] - gate_fit[False][1]

    removed = dict.fromkeys(names, 0.0)
    added = dict.fromkeys(names, 0.0)
    for name in names:
        for gate in small:
            buffers, sinks = tree.below(gate)
            edges = activity[name]["rises"][clock_nets[gate]]
            length = spanning_length([placement[gate]] + [placement[sink] for sink in sinks])
            added[name] += (per_pin * len(sinks) + per_um * length + gate_extra_fj) * edges / window_ns[name] * 1e-3 \
                - powers[name][gate][1]
            removed[name] += sum(sum(powers[name][buffer]) for buffer in buffers)
    lever.saved = {name: removed[name] - added[name] for name in names}
    lever.notes = [
        f"Lever (a) removes {' / '.join(f'{removed[name]:.3f}' for name in names)} mW of buffers and adds "
        f"{' / '.join(f'{added[name]:.3f}' for name in names)} mW",
        "on the gate nets (windows in the order above). The added part holds the wire and pins of the new",
        f"nets and {gate_extra_fj:.3f} fJ a cycle more in the gate. That is the difference of the internal "
        "energy of an open",
        f"cycle of level 3 gates that drive flops straight ({gate_fit[True][1]:.3f} fJ, "
        f"{len(gate_rows[True])} gates and windows) and of",
        f"those that drive a buffer ({gate_fit[False][1]:.3f} fJ, {len(gate_rows[False])}), fitted beside "
        f"the energy of a cycle that only the parent",
        f"passes ({gate_fit[True][0]:.3f} and {gate_fit[False][0]:.3f} fJ). The switching energy of a clock "
        f"net per cycle, fitted",
        f"over {len(rows)} leaf nets below level 3 gates in all windows, is {per_pin:.3f} fJ per sink and "
        f"{per_um:.4f} fJ per um of",
        "spanning tree."]


def lever_shut(lever, kind, tree, netlist, names, powers, activity, clock_nets, flop_outputs, tables):
    upper = sorted((gate for gate in tree.gates if tree.level[gate] < 3), key=lambda gate: (tree.level[gate], gate))
    by_net = {clock_nets[gate]: gate for gate in tree.gates}
    rows = []
    for name in names:
        window = activity[name]
        table = tables[name]
        gate_energy = closed_gate_energy(tree, powers[name], window, clock_nets)

        def edge_energy(sink):
            master = netlist.instances[sink][0]
            return table["edge_energy"].get(master, 0.0) if sink in flop_outputs else 0.0

        def opened_energy(gate):
            # one more open cycle of a level 3 gate: its output net, buffers and flop clock pins
            buffers, sinks = tree.below(gate)
            rises = window["rises"][clock_nets[gate]]
            stage = sum(powers[name][gate][:2]) + sum(sum(powers[name][buffer][:2]) for buffer in buffers)
            return stage / rises - gate_energy + sum(edge_energy(sink) for sink in sinks)

        total = 0.0
        for gate in upper:
            opened = window["open"][(gate, kind)]
            used = window["used"][(gate, kind)]
            if opened == 0:
                continue
            buffers, sinks = tree.below(gate)
            stage = sum(powers[name][gate][:2]) + sum(sum(powers[name][buffer][:2]) for buffer in buffers)
            per_cycle = stage / opened - gate_energy
            per_cycle += sum(gate_energy if sink in tree.gates else edge_energy(sink) for sink in sinks)
            saving = (opened - used) * per_cycle
            saving += sum(count * opened_energy(by_net[net])
                          for net, count in window["wasted"].get((gate, kind), {}).items())
            if tree.direction[gate] == "decap":
                total += saving
            rows.append(f"{name:<9}{gate:<30}{opened:>7}{used:>7}{mw(saving)}")
        lever.saved[name] = total
    if kind == "gates":
        lever.notes = ["Level 1 and 2 gates, used when a level 3 gate below opens or a flop directly below",
                       "changes or a macro is enabled: clk cycles in which the gate passed the clock, cycles used,",
                       "and the saving of closing it in the others in mW. Lever (b) adds the decap rows."]
    else:
        lever.notes = ["Level 1 and 2 gates, used when a flop anywhere below changes or a macro is enabled, the",
                       "saving counting the level 3 gates that opened in the other cycles."]
    lever.notes += ["", f"{'window':<9}{'gate':<30}{'open':>7}{'used':>7}{'saving':>9}"] + rows


def lever_roots(lever, tree, netlist, platform, names, powers, activity, clock_nets, window_ns, flattened):
    roots = [buffer for buffer in tree.buffers if netlist.instances[buffer][0].startswith("BUFx24")
             and tree.gate_above[buffer]
             and netlist.instances[buffer][1].get("A") == clock_nets[tree.gate_above[buffer]]]
    lever.label = f"(c) {len(roots)} BUFx24 roots to {cell_size(SMALL_ROOT)}"
    if not roots:
        lever.saved = dict.fromkeys(names, 0.0)
        return
    capacitance, volts = buffer_library(platform)
    pin_saving_fj = (capacitance["BUFx24_ASAP7_75t_SL"] - capacitance[SMALL_ROOT]) * volts * volts
    small_energies = []
    small_leakage = {}
    for name in names:
        leakages = []
        for buffer in tree.buffers:
            if netlist.instances[buffer][0] != SMALL_ROOT:
                continue
            leakages.append(powers[name][buffer][2])
            edges = activity[name]["rises"][clock_nets[buffer]]
            if edges and tree.place(buffer) == BELOW3:
                small_energies.append(powers[name][buffer][0] / edges * window_ns[name] * 1e3)
        if not leakages:
            raise common.CheckError(f"no {SMALL_ROOT} in the tree")
        small_leakage[name] = statistics.median(leakages)
    if not small_energies:
        raise common.CheckError(f"no clocked {SMALL_ROOT} below level 3")
    small_fj = statistics.median(small_energies)
    after_a = dict.fromkeys(names, 0.0)
    for name in names:
        total = 0.0
        for buffer in roots:
            edges = activity[name]["rises"][clock_nets[buffer]]
            saving = powers[name][buffer][0] - small_fj * edges / window_ns[name] * 1e-3
            saving += powers[name][buffer][2] - small_leakage[name]
            saving += pin_saving_fj * edges / window_ns[name] * 1e-3
            total += saving
            if tree.gate_above[buffer] not in flattened:
                after_a[name] += saving
        lever.saved[name] = total
    lever.notes = [
        f"Lever (c) after (a), on the roots under the other gates: "
        + ", ".join(f"{name} {after_a[name]:.3f}" for name in names) + " mW.",
        f"Internal energy of a {cell_size(SMALL_ROOT)} below level 3 per cycle (median of "
        f"{len(small_energies)}): {small_fj:.3f} fJ.",
        f"Input pin energy saved per cycle on each gate net: {pin_saving_fj:.3f} fJ."]


def lever_idle(lever, tree, names, powers, clock_nets):
    idle = [buffer for buffer in tree.buffers if not tree.sinks.get(clock_nets[buffer])]
    lever.label = f"(d) clock buffers that drive no sink ({len(idle)})"
    lever.saved = {name: sum(sum(powers[name][buffer]) for buffer in idle) for name in names}


def buffer_library(platform):
    # input capacitance (fF) of the clock buffers and the nominal voltage
    path = os.path.join(platform, "lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz")
    if not os.path.isfile(path):
        raise common.CheckError(f"missing {path}")
    with gzip.open(path, "rt") as library:
        text = library.read()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    capacitance = {}
    for cell in ("BUFx24_ASAP7_75t_SL", SMALL_ROOT):
        start = text.find(f"cell ({cell})")
        pin = text.find("pin (A)", start)
        found = re.search(r"\bcapacitance\s*:\s*([\d.]+)", text[pin:pin + 3000]) if start >= 0 and pin >= 0 else None
        if not found:
            raise common.CheckError(f"{path}: no input capacitance of {cell}")
        capacitance[cell] = float(found.group(1))
    if not voltage:
        raise common.CheckError(f"{path}: no nominal voltage")
    return capacitance, float(voltage.group(1))


def closed_gate_energy(tree, power, window, clock_nets):
    values = []
    for gate in tree.gates:
        if tree.level[gate] != 3 or window["rises"][clock_nets[gate]] != 0:
            continue
        parent = tree.gate_above[gate]
        edges = window["rises"][clock_nets[parent]] if parent else window["cycles"]
        if edges:
            values.append(power[gate][0] / edges)
    if not values:
        raise common.CheckError("no closed level 3 gate under an open parent")
    return statistics.median(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--window", action="append", default=[],
                        help="NAME=INSTANCE_REPORT,DUMP for each window")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design", default="design.json", help="design description; its first clock gives the period")
    parser.add_argument("--report", default="build/checks/power_breakdown.txt")
    arguments = parser.parse_args()
    return common.run_guarded(NAME, arguments.report, lambda: breakdown(arguments))


if __name__ == "__main__":
    sys.exit(main())
