#!/usr/bin/env python3
# =============================================================================
# hold_cell_report.py : hold buffers of the final layout by endpoint and clock gate
# =============================================================================

# Measurement only: the script reads the final netlist, the power check's
# per-instance reports and a few lists of the flow, and writes a plain-text
# report. It changes nothing in the build. With --no-power it reads the
# netlist of an earlier stage (clock tree or global route), which has no
# power reports and no hold ECO cells, and counts cells only.

import argparse
import collections
import os
import re
import sys

import check_common as common

NAME = "hold_cells"

# The layout tool's hold repair (repair_timing -hold, run in flow/cts.tcl and
# in flow/groute.tcl) names its buffers hold<n>. The hold ECO stage
# (flow/hold_eco.tcl) renames each of its buffers hold_eco_<n>.
REPAIR_NAME = re.compile(r"hold\d+$")
ECO_NAME = re.compile(r"hold_eco_\d+$")
NAME_RULE = ("hold<n> (the layout tool's hold repair, repair_timing -hold in flow/cts.tcl and flow/groute.tcl) "
             "and hold_eco_<n> (flow/hold_eco.tcl)")

GATE_CELL = re.compile(r"ICGx\w*_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")
TIE_CELL = re.compile(r"TIE(HI|LO)\w*_ASAP7_75t_\w+$")
MACRO_CELL = re.compile(r"fakeram")
PHYSICAL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7")
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
WINDOWS = ("full", "idle", "partial", "even")
BINS = 10

# endpoint classes, in report order
SCAN = "scan link (SI)"
DATA = "register data (D)"
MACRO = "macro input (SRAM)"
PORT = "output port"
ENABLE = "other: scan enable (SE of flops, gates)"
LOGIC = "other: logic gate input"
CLASSES = (SCAN, DATA, MACRO, PORT, ENABLE, LOGIC)
MIXED = "mixed (several classes)"


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

class Design:
    # Flat netlist with one driver and the sinks of every net. Bus pins of the
    # macros are split into bits with the LEF's names.
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.instances = netlist.instances
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(dict)
        self.port_in = set()
        self.port_out = set()
        for name, kind in netlist.ports.items():
            bits = [f"{name}[{bit}]" for bit in common.bit_range(*netlist.widths[name])] \
                if name in netlist.widths else [name]
            (self.port_in if kind == "input" else self.port_out).update(bits)
        missing = set()
        for name, (master, pins) in self.instances.items():
            known = directions.get(master)
            if known is None:
                missing.add(master)
                continue
            for pin, net in pins.items():
                for bit_pin, bit in split_pin(pin, net):
                    if not isinstance(bit, str) or bit.startswith("const:"):
                        continue
                    direction = known.get(bit_pin)
                    if direction == "OUTPUT":
                        if bit in self.driver:
                            raise common.CheckError(f"net {bit} has two drivers, {self.driver[bit][0]} and {name}")
                        self.driver[bit] = (name, bit_pin)
                        self.outputs[name].append(bit)
                    elif direction == "INPUT":
                        self.sinks[bit].append((name, bit_pin))
                        self.inputs[name][bit_pin] = bit
                    elif direction is None:
                        raise common.CheckError(f"no LEF direction for pin {bit_pin} of {master} ({name})")
        if missing:
            raise common.CheckError(f"no LEF for cells {', '.join(sorted(missing)[:8])}")

    def master(self, name):
        return self.instances[name][0]


def split_pin(pin, net):
    # A concatenation on a bus pin lists its bits from the most significant.
    if isinstance(net, tuple):
        width = len(net)
        return [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(net)]
    return [(pin, net)]


def read_power(path, design):
    # total power in mW of every instance of the netlist
    if not os.path.isfile(path):
        raise common.CheckError(f"missing instance power report {path}")
    powers = {}
    row = re.compile(rf"^({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
    header = 0
    with open(path) as report:
        for number, raw in enumerate(report, 1):
            if not raw.endswith("\n"):
                raise common.CheckError(f"{path}:{number}: last line has no line end; the report is truncated")
            line = raw.strip()
            if not line:
                continue
            if set(line) == {"-"} or line.startswith("Internal") or line.startswith("Power"):
                header += 1
                continue
            match = row.match(line)
            if not match:
                raise common.CheckError(f"{path}:{number}: unparsed line '{line[:80]}'")
            name = match.group(5).replace("\\", "")
            if name not in design.instances:
                raise common.CheckError(f"{path}:{number}: instance {name} is not in the netlist")
            if name in powers:
                raise common.CheckError(f"{path}:{number}: instance {name} listed twice")
            internal, switching, leakage, total = (float(value) * 1e3 for value in match.groups()[:4])
            if abs(internal + switching + leakage - total) > 1e-6 + 1e-4 * abs(total):
                raise common.CheckError(f"{path}:{number}: columns of {name} do not add to its total")
            powers[name] = total
    if header < 3:
        raise common.CheckError(f"{path}: no header; not an instance power report")
    missing = [name for name in design.instances if name not in powers]
    if missing:
        raise common.CheckError(f"{path}: {len(missing)} instances of the netlist have no power (the report may be "
                                f"truncated), first {', '.join(sorted(missing)[:5])}")
    return powers


def read_eco_list(path, design):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing hold ECO list {path}")
    listed = {}
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            words = raw.split()
            if not words:
                continue
            if len(words) != 2:
                raise common.CheckError(f"{path}:{number}: unparsed line '{raw.strip()[:80]}'")
            name, master = words[0].replace("\\", ""), words[1]
            if name in listed:
                raise common.CheckError(f"{path}:{number}: {name} listed twice")
            if name not in design.instances:
                raise common.CheckError(f"{path}:{number}: {name} is not in the netlist")
            if design.master(name) != master:
                raise common.CheckError(f"{path}:{number}: {name} is {design.master(name)} in the netlist, "
                                        f"{master} in the list")
            listed[name] = master
    if not listed:
        raise common.CheckError(f"{path}: no cells")
    return listed


def read_leaf_gates(path, design):
    # gates that drive their registers without a clock tree below them
    if not os.path.isfile(path):
        raise common.CheckError(f"missing leaf gate list {path}")
    gates = {}
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            words = raw.split()
            if not words or (number == 1 and words[0] == "gate"):
                continue
            if len(words) != 4 or not words[1].isdigit():
                raise common.CheckError(f"{path}:{number}: unparsed line '{raw.strip()[:80]}'")
            name = words[0].replace("\\", "")
            if name not in design.instances or not GATE_CELL.match(design.master(name)):
                raise common.CheckError(f"{path}:{number}: {name} is not a clock gate of the netlist")
            gates[name] = int(words[1])
    if not gates:
        raise common.CheckError(f"{path}: no gates")
    return gates


def read_chains(path, design):
    # ordered members of each scan chain, as stitched at placement
    if not os.path.isfile(path):
        raise common.CheckError(f"missing scan chain list {path}")
    chains = {}
    current = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.rstrip("\n")
            if not line.strip():
                continue
            head = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line.strip())
            if head:
                current = int(head.group(1))
                chains[current] = (head.group(2), int(head.group(3)), [])
                continue
            if current is None or not line.startswith("  ") or len(line.split()) != 1:
                raise common.CheckError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            name = line.strip().replace("\\", "")
            if name not in design.instances:
                raise common.CheckError(f"{path}:{number}: {name} is not in the netlist")
            chains[current][2].append(name)
    if not chains:
        raise common.CheckError(f"{path}: no chains")
    for chain, (_, count, members) in chains.items():
        if count != len(members):
            raise common.CheckError(f"{path}: chain {chain} announces {count} flops and lists {len(members)}")
    return chains


def read_repair_names(path):
    # hold<n> cells of an earlier netlist of the flow (the clock tree stage)
    if not os.path.isfile(path):
        raise common.CheckError(f"missing netlist {path}")
    names = set()
    modules = 0
    statement = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s+\(")
    with open(path) as source:
        for raw in source:
            match = statement.match(raw)
            if not match:
                continue
            if match.group(1) == "module":
                modules += 1
            elif REPAIR_NAME.match(match.group(2)):
                names.add(match.group(2))
    if modules != 1:
        raise common.CheckError(f"{path}: {modules} module statements; a flat netlist has one")
    return names


# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

class Clocks:
    # The clock gate of a register or macro is the last clock gate cell on
    # its clock path, found by walking back from the clock pin through clock
    # buffers and inverters; with no gate on the path it is the clock port.
    # The depth is the count of clock cells (buffers, inverters and gates)
    # from the port to the pin.
    def __init__(self, design):
        self.design = design
        self.memo = {}

    def of_net(self, net):
        walked = []
        while net not in self.memo:
            if net in self.design.port_in:
                self.memo[net] = (f"{net} (no gate)", 0)
                break
            if net not in self.design.driver:
                raise common.CheckError(f"clock net {net} has no driver")
            instance, _ = self.design.driver[net]
            master = self.design.master(instance)
            if TIE_CELL.match(master):
                # spare flops have their clock pin tied until a metal change uses them
                self.memo[net] = ("(clock tied)", 0)
                break
            walked.append((net, instance if GATE_CELL.match(master) else None))
            if GATE_CELL.match(master):
                net = self.design.inputs[instance].get("CLK")
            elif PASS_CELL.match(master):
                net = self.design.inputs[instance].get("A")
            else:
                raise common.CheckError(f"clock net {walked[-1][0]} is driven by {master} {instance}")
            if net is None:
                raise common.CheckError(f"clock cell {instance} has no input net")
            if len(walked) > 64:
                raise common.CheckError(f"clock path through {instance} does not end")
        gate, depth = self.memo[net]
        for name, own_gate in reversed(walked):
            depth += 1
            gate = own_gate or gate
            self.memo[name] = (gate, depth)
        return self.memo[walked[0][0]] if walked else self.memo[net]

    def of_register(self, name):
        # gate, clock net at the pin and depth
        master = self.design.master(name)
        net = self.design.inputs[name].get("clk" if MACRO_CELL.match(master) else "CLK")
        if net is None:
            return "(clock tied)", None, 0
        gate, depth = self.of_net(net)
        return gate, net, depth

    def gate(self, name):
        return self.of_register(name)[0]


# -----------------------------------------------------------------------------
# Chains of hold cells
# -----------------------------------------------------------------------------

def cell_kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def bus(net):
    return net.split("[")[0]


def endpoint_class(design, name, pin):
    master = design.master(name)
    if common.flop_masters(master):
        if pin == "SI":
            return SCAN
        if pin == "D":
            return DATA
        if pin == "SE":
            return ENABLE
        return f"other: register pin {pin}"
    if MACRO_CELL.match(master):
        return MACRO
    if GATE_CELL.match(master):
        return ENABLE if pin == "SE" else f"other: clock gate pin {pin}"
    return LOGIC


class Chains:
    # A chain starts at a hold cell with no other hold cell before it and
    # takes every hold cell after it. Buffers and inverters that are not hold
    # cells are followed but not counted.
    def __init__(self, design, hold):
        self.design = design
        self.hold = hold
        self.endpoints = collections.defaultdict(list)
        self.root = {}
        self.pin_cells = {}
        self.pin_root = {}
        roots = [name for name in hold if not self.behind_hold(name)]
        for root in sorted(roots):
            self.walk(root)
        unreached = [name for name in hold if name not in self.root]
        if unreached:
            raise common.CheckError(f"{len(unreached)} hold cells lie on a loop of hold cells, first {unreached[0]}")
        self.start = {root: self.launch(root) for root in roots}

    def passing(self, name):
        master = self.design.master(name)
        return name not in self.hold and PASS_CELL.match(master) is not None

    def behind_hold(self, name):
        net = self.design.inputs[name].get("A")
        for _ in range(64):
            if net not in self.design.driver:
                return False
            driver, _ = self.design.driver[net]
            if driver in self.hold:
                return True
            if not self.passing(driver):
                return False
            net = self.design.inputs[driver].get("A")
        raise common.CheckError(f"buffers before {name} do not end")

    def walk(self, root):
        stack = [(root, (root,))]
        while stack:
            name, path = stack.pop()
            if name in self.hold:
                self.root[name] = root
            reached = []
            for net in self.design.outputs.get(name, ()):
                if net in self.design.port_out:
                    reached.append(("port", net))
                loads = self.design.sinks.get(net, ())
                for sink, pin in loads:
                    if sink in self.hold or self.passing(sink):
                        if sink in path:
                            raise common.CheckError(f"loop of buffers through {sink}")
                        stack.append((sink, path + (sink,)))
                    else:
                        reached.append((sink, pin))
                if not loads and net not in self.design.port_out:
                    reached.append(("unloaded", net))
            cells = [cell for cell in path if cell in self.hold]
            for end in reached:
                if end in self.pin_cells:
                    raise common.CheckError(f"endpoint {end[0]}/{end[1]} is reached by two chains")
                self.pin_cells[end] = cells
                self.pin_root[end] = root
                for cell in cells:
                    self.endpoints[cell].append(end)

    def launch(self, root):
        # register, macro, port, tie or logic cell at the start of a chain
        net = self.design.inputs[root]["A"]
        for _ in range(64):
            if net in self.design.port_in:
                return ("input port", net)
            if net not in self.design.driver:
                return ("undriven", net)
            instance, _ = self.design.driver[net]
            master = self.design.master(instance)
            if common.flop_masters(master):
                return ("register", instance)
            if MACRO_CELL.match(master):
                return ("macro", instance)
            if TIE_CELL.match(master):
                return ("tie cell", instance)
            if not self.passing(instance):
                return ("logic", instance)
            net = self.design.inputs[instance].get("A")
        raise common.CheckError(f"buffers before {root} do not end")

    def end_class(self, end):
        sink, pin = end
        if sink == "port":
            return PORT
        if sink == "unloaded":
            return "other: net without loads"
        return endpoint_class(self.design, sink, pin)


# -----------------------------------------------------------------------------
# Scan links
# -----------------------------------------------------------------------------

def scan_links(design, hold):
    # every SI pin: the scan flop, port or tie cell that feeds it and the
    # hold cells on the way
    links = []
    for name, (master, _) in design.instances.items():
        if not common.flop_masters(master) or "SI" not in design.inputs[name]:
            continue
        net = design.inputs[name]["SI"]
        cells = []
        for _ in range(256):
            if net in design.port_in:
                source = ("scan_in port", net)
                break
            if net not in design.driver:
                source = ("undriven", net)
                break
            driver, _ = design.driver[net]
            driver_master = design.master(driver)
            if common.flop_masters(driver_master):
                source = ("register", driver)
                break
            if TIE_CELL.match(driver_master):
                source = ("tie cell", driver)
                break
            if driver not in hold and not PASS_CELL.match(driver_master):
                source = ("logic", driver)
                break
            if driver in hold:
                cells.append(driver)
            net = design.inputs[driver].get("A")
        else:
            raise common.CheckError(f"the scan path into {name}/SI does not end")
        links.append((source, name, cells))
    if not links:
        raise common.CheckError("no SI pins in the netlist")
    return links


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def largest(counter, count=None):
    # items by falling count, ties by name, so that reports repeat exactly
    items = sorted(counter.items(), key=lambda item: (-item[1], item[0]))
    return items if count is None else items[:count]


def histogram(values):
    return collections.Counter(min(value, BINS) for value in values)


def bin_label(value):
    return f"{value}+" if value == BINS else str(value)


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


class Table:
    # fixed-width table: first column left, the others right
    def __init__(self, out, columns, widths):
        self.out = out
        self.widths = widths
        self.row(*columns)

    def row(self, *values):
        text = f"{str(values[0]):<{self.widths[0]}}"
        text += "".join(f"{str(value):>{width}}" for value, width in zip(values[1:], self.widths[1:]))
        self.out(text.rstrip())


def read_windows(arguments, design):
    if arguments.no_power:
        if arguments.power:
            raise common.CheckError("--power and --no-power exclude each other")
        # every power figure reads nan, so that none can pass for a measurement
        return [], {}, {"full": collections.defaultdict(lambda: float("nan"))}
    windows = {}
    for entry in arguments.power:
        window, _, path = entry.partition("=")
        if window not in WINDOWS or not path:
            raise common.CheckError(f"--power {entry}: expected WINDOW=FILE with a window of {', '.join(WINDOWS)}")
        if window in windows:
            raise common.CheckError(f"--power: window {window} given twice")
        windows[window] = path
    if "full" not in windows:
        raise common.CheckError("--power full=FILE is needed: the full-load window")
    names = [window for window in WINDOWS if window in windows]
    return names, windows, {window: read_power(windows[window], design) for window in names}


def report(arguments):
    # a report of an earlier run must not outlive a failed one
    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    netlist = common.read_netlist(arguments.netlist)
    directions = common.read_lef_directions(common.platform_lefs(arguments.platform))
    design = Design(netlist, directions)
    names, windows, powers = read_windows(arguments, design)

    # hold cells by name, checked against the ECO list and the cell kinds
    repair = sorted(name for name in design.instances if REPAIR_NAME.match(name))
    eco = sorted(name for name in design.instances if ECO_NAME.match(name))
    hold = set(repair) | set(eco)
    if not repair:
        raise common.CheckError(f"{arguments.netlist}: no hold<n> cells")
    for name in sorted(hold):
        master = design.master(name)
        if not master.startswith("BUF") or set(design.inputs[name]) != {"A"} or len(design.outputs[name]) != 1:
            raise common.CheckError(f"hold cell {name} is {master}, not a buffer with input A and one output")
    if arguments.hold_eco_cells:
        eco_listed = read_eco_list(arguments.hold_eco_cells, design)
    elif eco:
        raise common.CheckError(f"{arguments.netlist} has {len(eco)} hold_eco_<n> cells and no hold ECO list was given")
    else:
        eco_listed = {}
    if set(eco_listed) != set(eco):
        raise common.CheckError(f"hold_eco_<n> cells of the netlist and {arguments.hold_eco_cells} differ: "
                                f"{len(set(eco) - set(eco_listed))} only in the netlist, "
                                f"{len(set(eco_listed) - set(eco))} only in the list")
    stage = {name: "hold ECO" for name in eco}
    cts_names = read_repair_names(arguments.cts_netlist) if arguments.cts_netlist else None
    for name in repair:
        if cts_names is None:
            stage[name] = "hold repair"
        else:
            stage[name] = "clock tree" if name in cts_names else "global route"
    stages = [label for label in ("clock tree", "global route", "hold repair", "hold ECO")
              if label in stage.values()]
    leaf_gates = read_leaf_gates(arguments.leaf_gates, design) if arguments.leaf_gates else {}
    chain_list = read_chains(arguments.scan_chains, design) if arguments.scan_chains else {}

    clocks = Clocks(design)
    chains = Chains(design, hold)
    links = scan_links(design, hold)

    def power(cells, window="full"):
        return sum(powers[window][cell] for cell in cells)

    def capture_gate(end):
        sink, _ = end
        if sink == "port":
            return "(output port)"
        if sink == "unloaded":
            return "(no load)"
        master = design.master(sink)
        if common.flop_masters(master) or MACRO_CELL.match(master):
            return clocks.gate(sink)
        return "(logic)"

    def launch_gate(root):
        kind, name = chains.start[root]
        if kind in ("register", "macro"):
            return clocks.gate(name)
        if kind == "input port":
            return f"port {bus(name)}"
        return f"({kind})"

    def gate_label(gate):
        return gate + ("*" if gate in leaf_gates else "")

    cell_class = {}
    for name in hold:
        classes = {chains.end_class(end) for end in chains.endpoints[name]}
        cell_class[name] = classes.pop() if len(classes) == 1 else (MIXED if classes else "other: no endpoint")
    order = list(CLASSES) + [MIXED] + sorted({value for value in cell_class.values()
                                              if value not in CLASSES and value != MIXED})
    order = [label for label in order if label in cell_class.values()]

    # Each cell's count and power split evenly over the endpoint pins behind it
    portion = collections.defaultdict(lambda: collections.defaultdict(float))
    for name in hold:
        ends = chains.endpoints[name]
        for end in ends:
            key = (chains.end_class(end), launch_gate(chains.root[name]), capture_gate(end))
            portion[key]["cells"] += 1 / len(ends)
            for window in names or ["full"]:
                portion[key][window] += powers[window][name] / len(ends)

    lines = []
    out = lines.append
    standard = [name for name, (master, _) in design.instances.items()
                if not PHYSICAL_CELL.match(master) and not MACRO_CELL.match(master)]
    out("Hold cells of the layout")
    out("")
    out(f"netlist        {arguments.netlist}")
    for window in names:
        out(f"power {window:<8} {windows[window]}")
    if arguments.no_power:
        out("power          not read (--no-power); every power figure below reads nan")
    out(f"hold ECO list  {arguments.hold_eco_cells or 'none (a stage before the hold ECO)'}")
    if arguments.cts_netlist:
        out(f"stage split    {arguments.cts_netlist}")
    if arguments.leaf_gates:
        out(f"leaf gates     {arguments.leaf_gates}")
    if arguments.scan_chains:
        out(f"scan chains    {arguments.scan_chains}")
    out("")
    out(f"Hold cells are the instances named {NAME_RULE}.")
    if arguments.cts_netlist:
        out("A hold<n> cell that is already in the clock tree stage's netlist was placed by the repair in")
        out("flow/cts.tcl, the others by the repair on global routes in flow/groute.tcl.")
    out("Each hold cell is followed forward, through further hold cells and through other buffers and")
    out("inverters, to the pins its chain ends at (the endpoints), and back to the register, macro, port,")
    out("tie or logic cell that starts its chain (the launch). A cell whose endpoints fall in more than one")
    out("class is counted as mixed; the apportioned columns split each cell evenly over its endpoint pins.")
    out("The clock gate of a register or macro is the last clock gate cell on its clock path, or its clock")
    out("port marked (no gate) if there is none; a chain started at a data input port has port <name> as")
    out("its launch. Power is the total column of the power check's per-instance reports, in mW.")
    out("")

    # 1 stages
    out("1 Hold cells by stage")
    out("")
    table = Table(out, ["stage", "cells"] + [f"{window}_mW" for window in names], [22, 8] + [11] * len(names))
    for label in stages:
        cells = [name for name in hold if stage[name] == label]
        table.row(label, len(cells), *(f"{power(cells, window):.4f}" for window in names))
    table.row("all hold cells", len(hold), *(f"{power(hold, window):.4f}" for window in names))
    cell_power = {window: power(standard, window) for window in names}
    table.row("standard cells", len(standard), *(f"{cell_power[window]:.4f}" for window in names))
    table.row("hold share", share(len(hold), len(standard)),
              *(share(power(hold, window), cell_power[window]) for window in names))
    out("")
    out(f"Standard cells are all instances but filler, decap, tap cells and macros. hold<n> cells alone: "
        f"{len(repair)} ({share(len(repair), len(standard))}), {power(repair):.4f} mW at full load.")
    masters = collections.Counter(design.master(name) for name in hold)
    out("Cell kinds: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())) + ".")
    if cts_names is not None:
        out(f"hold<n> cells of the clock tree netlist missing from the final netlist: "
            f"{len(cts_names - set(repair))}.")
    out("")

    # 2 classes
    out("2 Hold cells by endpoint class")
    out("")
    full_hold = power(hold)
    table = Table(out, ["class", "cells"] + [f"{window}_mW" for window in names] + ["full_share", "apport_cells",
                                                                                   "apport_full_mW"],
                  [40, 7] + [11] * len(names) + [11, 13, 15])
    for label in order:
        cells = [name for name in hold if cell_class[name] == label]
        apportioned = [values for key, values in portion.items() if key[0] == label]
        table.row(label, len(cells), *(f"{power(cells, window):.4f}" for window in names),
                  share(power(cells), full_hold), f"{sum(values['cells'] for values in apportioned):.1f}",
                  f"{sum(values['full'] for values in apportioned):.4f}")
    table.row("all", len(hold), *(f"{power(hold, window):.4f}" for window in names), "100.0%",
              f"{sum(values['cells'] for values in portion.values()):.1f}",
              f"{sum(values['full'] for values in portion.values()):.4f}")
    out("")
    out("Cells by class and stage, with their full-load power in mW:")
    out("")
    table = Table(out, ["class"] + [f"{label} cells" for label in stages] + [f"{label} mW" for label in stages],
                  [40] + [20] * len(stages) + [17] * len(stages))
    for label in order:
        groups = [[name for name in hold if cell_class[name] == label and stage[name] == kind] for kind in stages]
        table.row(label, *(len(cells) for cells in groups), *(f"{power(cells):.4f}" for cells in groups))
    out("")
    mixed = [name for name in hold if cell_class[name] == MIXED]
    if mixed:
        out("Mixed cells by the classes they reach:")
        out("")
        combos = collections.Counter(" + ".join(sorted({chains.end_class(end) for end in chains.endpoints[name]}))
                                     for name in mixed)
        for combo, count in largest(combos):
            out(f"  {count:>6}  {combo}")
        out("")
    logic_pins = collections.Counter(f"{cell_kind(design.master(sink))}.{pin}" for (sink, pin) in chains.pin_cells
                                     if sink not in ("port", "unloaded")
                                     and chains.end_class((sink, pin)) == LOGIC)
    if logic_pins:
        out("Logic gate input pins behind hold cells: " +
            ", ".join(f"{pin} {count}" for pin, count in largest(logic_pins)) + ".")
    macro_pins = collections.Counter((sink, re.sub(r"\[\d+\]$", "", pin)) for (sink, pin) in chains.pin_cells
                                     if chains.end_class((sink, pin)) == MACRO)
    if macro_pins:
        out("Macro input pins behind hold cells: " +
            ", ".join(f"{sink}/{pin} {count}" for (sink, pin), count in sorted(macro_pins.items())) + ".")
    out("")

    # 3 chains
    out("3 Hold cells per endpoint and chains")
    out("")
    out("Hold cells per endpoint counts the hold cells between the start of a chain and the endpoint pin;")
    out("a cell shared by several endpoints counts for each of them.")
    out("")
    by_class = collections.defaultdict(list)
    for end, cells in chains.pin_cells.items():
        by_class[chains.end_class(end)].append(len(cells))
    every = [count for counts in by_class.values() for count in counts]
    bins = sorted(histogram(every))
    table = Table(out, ["class", "pins", "mean"] + [bin_label(value) for value in bins], [40, 7, 7] + [7] * len(bins))
    for label in [label for label in order if label in by_class] + \
            sorted(label for label in by_class if label not in order):
        counts = histogram(by_class[label])
        table.row(label, len(by_class[label]), f"{sum(by_class[label]) / len(by_class[label]):.2f}",
                  *(counts.get(value, 0) for value in bins))
    counts = histogram(every)
    table.row("all endpoint pins", len(every), f"{sum(every) / len(every):.2f}",
              *(counts.get(value, 0) for value in bins))
    out("")
    sizes = collections.Counter(chains.root[name] for name in hold)
    size_bins = histogram(sizes.values())
    out(f"Chains: {len(sizes)}. Cells per chain: " +
        ", ".join(f"{bin_label(value)}: {size_bins[value]}" for value in sorted(size_bins)) + ".")
    ends_per_root = collections.Counter(chains.pin_root.values())
    end_bins = histogram(ends_per_root.values())
    out("Endpoint pins per chain: " +
        ", ".join(f"{bin_label(value)}: {end_bins[value]}" for value in sorted(end_bins)) + ".")
    out("")

    # 4 launch
    out("4 Start of the chains")
    out("")
    kinds = sorted({kind for kind, _ in chains.start.values()})
    table = Table(out, ["start", "chains", "cells"] + [f"{window}_mW" for window in names],
                  [20, 8, 8] + [11] * len(names))
    started = {kind: [name for name in hold if chains.start[chains.root[name]][0] == kind] for kind in kinds}
    for kind in sorted(kinds, key=lambda kind: (-len(started[kind]), kind)):
        cells = started[kind]
        table.row(kind, sum(1 for start in chains.start.values() if start[0] == kind), len(cells),
                  *(f"{power(cells, window):.4f}" for window in names))
    out("")
    out("Cells by start and endpoint class:")
    out("")
    cross = collections.Counter((chains.start[chains.root[name]][0], cell_class[name]) for name in hold)
    table = Table(out, ["class"] + kinds, [40] + [13] * len(kinds))
    for label in order:
        table.row(label, *(cross[(kind, label)] for kind in kinds))
    out("")
    starters = collections.Counter(cell_kind(design.master(name)) for kind, name in chains.start.values()
                                   if kind == "logic")
    if starters:
        out("Logic cells that start chains: " + ", ".join(f"{cell} {count}" for cell, count in largest(starters))
            + ".")
        out("")
    ports = collections.defaultdict(list)
    for name in hold:
        kind, start = chains.start[chains.root[name]]
        if kind == "input port":
            ports[bus(start)].append(name)
    if ports:
        out("Chains from input ports by port:")
        out("")
        table = Table(out, ["port", "bits", "cells"] + [f"{label} cells" for label in stages] +
                      [f"{window}_mW" for window in names], [22, 6, 7] + [20] * len(stages) + [11] * len(names))
        for port in sorted(ports, key=lambda port: (-len(ports[port]), port)):
            cells = ports[port]
            bits = len({chains.start[chains.root[name]][1] for name in cells})
            table.row(port, bits, len(cells), *(sum(1 for name in cells if stage[name] == label) for label in stages),
                      *(f"{power(cells, window):.4f}" for window in names))
        out("")

    # 5 gate pairs
    out(f"5 Launch and capture clock gates, top {arguments.top} pairs")
    out("")
    out("Cells and power are apportioned over endpoint pins, so a cell before endpoints of several gates")
    out("counts in part for each pair." + (" Gates marked * drive their registers without a tree below them"
                                           " (leaf gate list)." if leaf_gates else ""))
    out("")
    pairs = collections.defaultdict(lambda: collections.defaultdict(float))
    for (label, start, end), values in portion.items():
        for key, value in values.items():
            pairs[(start, end)][key] += value
        pairs[(start, end)][label] += values["cells"]
    same = sum(values["cells"] for (start, end), values in pairs.items() if start == end)
    out(f"Pairs: {len(pairs)}. Cells on pairs of one gate: {same:.1f}; on two different gates, ports or logic: "
        f"{len(hold) - same:.1f}.")
    out("")
    ranked = sorted(pairs.items(), key=lambda item: (-item[1]["cells"], item[0]))

    def pair_table(rows, rest_label):
        out(f"{'launch gate':<32}{'capture gate':<32}{'cells':>8}{'full_mW':>10}   classes")
        for (start, end), values in rows[:arguments.top]:
            classes = ", ".join(f"{label.split(' (')[0]} {values[label]:.0f}" for label in order
                                if values.get(label, 0) >= 0.5)
            out(f"{gate_label(start):<32}{gate_label(end):<32}{values['cells']:>8.1f}{values['full']:>10.4f}   "
                f"{classes}")
        rest = rows[arguments.top:]
        out(f"{f'{rest_label} ({len(rest)})':<64}{sum(values['cells'] for _, values in rest):>8.1f}"
            f"{sum(values['full'] for _, values in rest):>10.4f}")
        out("")

    pair_table(ranked, "other pairs")
    clocked = [item for item in ranked if all(not gate.startswith(("(", "port ")) for gate in item[0])]
    out(f"The same for pairs with a clocked register or macro on both sides, top {arguments.top}:")
    out("")
    pair_table(clocked, "other such pairs")
    out("Gates on either side of most cells (cells apportioned; a cell on a pair of one gate counts once):")
    out("")
    sides = collections.Counter()
    for (start, end), values in pairs.items():
        sides[start] += values["cells"]
        if end != start:
            sides[end] += values["cells"]
    table = Table(out, ["gate", "cell", "cells"], [32, 22, 8])
    for gate, count in largest(sides, arguments.top):
        table.row(gate_label(gate), design.master(gate) if gate in design.instances else "-", f"{count:.1f}")
    out("")

    # 6 scan links
    out("6 Scan links")
    out("")
    out("A scan link joins a scan flop's output, a scan_in port or a tie cell to the next flop's SI pin;")
    out("its hold cells are those on the way back from the SI pin.")
    out("")
    registers = [link for link in links if link[0][0] == "register"]
    sources = collections.Counter(link[0][0] for link in links)
    out(f"SI pins: {len(links)}; " + ", ".join(f"from a {kind} {count}" for kind, count in largest(sources)) + ".")
    if chain_list:
        listed = set()
        for _, _, members in chain_list.values():
            listed.update(zip(members, members[1:]))
        found = {(source[1], sink) for source, sink, _ in registers}
        out(f"Links between flops in the scan chain list: {len(listed)}; in the netlist as listed: "
            f"{len(listed & found)}; netlist links not in the list: {len(found - listed)}.")
    on_links = collections.Counter(cell for _, _, cells in links for cell in cells)
    out(f"Hold cells on scan links: {len(on_links)}, shared by several links: "
        f"{sum(1 for count in on_links.values() if count > 1)}, {power(on_links):.4f} mW at full load.")
    out("")

    def link_rows(key_of, title, width):
        groups = collections.defaultdict(lambda: [0, 0, 0, 0.0])
        for link in links:
            key = key_of(link)
            if key is None:
                continue
            entry = groups[key]
            entry[0] += 1
            entry[1] += 1 if link[2] else 0
            entry[2] += len(link[2])
            entry[3] += power(link[2])
        table = Table(out, [title, "links", "buffered", "share", "cells", "per_link", "per_buffered", "full_mW"],
                      [width, 8, 10, 8, 7, 10, 14, 10])
        # named groups by falling count, clock steps in order
        for key in sorted(groups, key=lambda key: (-groups[key][0], key) if isinstance(key, str) else (0, key)):
            count, buffered, cells, watts = groups[key]
            label = key if isinstance(key, str) else (f"{key:+d}" if abs(key) < 4 else f"{key:+d} or beyond")
            table.row(label, count, buffered, share(buffered, count), cells, f"{cells / count:.2f}",
                      f"{cells / buffered:.2f}" if buffered else "-", f"{watts:.4f}")
        total = [sum(entry[index] for entry in groups.values()) for index in range(4)]
        table.row("all", total[0], total[1], share(total[1], total[0]), total[2], f"{total[2] / total[0]:.2f}",
                  f"{total[2] / total[1]:.2f}" if total[1] else "-", f"{total[3]:.4f}")
        out("")

    def by_gate(link):
        source, sink, _ = link
        if source[0] != "register":
            return f"from a {source[0]}"
        launch, capture = clocks.gate(source[1]), clocks.gate(sink)
        if launch != capture:
            return "different gates"
        return "same clock port, no gate" if launch.endswith(" (no gate)") else "same gate"

    out("Links by the clock gates of their two flops:")
    out("")
    link_rows(by_gate, "link", 30)

    def clocking(gate):
        if gate in leaf_gates:
            return "direct"
        return "port" if gate.endswith(" (no gate)") else "tree"

    def by_leaf(link):
        source, sink, _ = link
        if source[0] != "register":
            return None
        launch, capture = clocks.of_register(source[1]), clocks.of_register(sink)
        if launch[0] == capture[0]:
            where = "same clock port" if launch[0].endswith(" (no gate)") else "same gate"
            return f"{where}, same clock net" if launch[1] == capture[1] else f"{where}, other clock net"
        return f"different gates, {clocking(launch[0])} to {clocking(capture[0])}"

    out("Links between flops by clock net and by how each end is clocked: direct = under a gate of the")
    out("leaf gate list, which drives its flops without clock buffers below it; tree = under clock")
    out("buffers below a gate; port = under buffers from the clock port with no gate.")
    out("")
    link_rows(by_leaf, "link", 40)

    def by_depth(link):
        source, sink, _ = link
        if source[0] != "register":
            return None
        step = clocks.of_register(sink)[2] - clocks.of_register(source[1])[2]
        return max(-4, min(4, step))

    out("Links between flops by the clock cells (buffers, inverters, gates) from the port to the capture")
    out("flop less those to the launch flop; positive means a longer clock path at capture:")
    out("")
    link_rows(by_depth, "capture minus launch", 30)

    per_link = histogram([len(cells) for _, _, cells in links])
    out("Hold cells per link: " + ", ".join(f"{bin_label(value)}: {per_link[value]}" for value in sorted(per_link))
        + ".")
    flop_gates = collections.Counter(clocks.gate(sink) for source, sink, _ in registers)
    crossings = sum(1 for link in registers if by_gate(link) == "different gates")
    out(f"Clock gates (or ungated clock ports) of the flops behind register links: {len(flop_gates)}; links "
        f"that change gate: {crossings}.")
    pair_links = collections.Counter((clocks.gate(source[1]), clocks.gate(sink)) for source, sink, cells in registers
                                     if cells)
    out(f"Gate pairs of buffered links: {len(pair_links)}; the {min(arguments.top, len(pair_links))} largest: " +
        ", ".join(f"{gate_label(start)} > {gate_label(end)} {count}"
                  for (start, end), count in largest(pair_links, arguments.top)) + ".")
    out("")

    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as target:
        for line in lines:
            target.write(line.rstrip() + "\n")
    print(f"{NAME}: {len(hold)} hold cells, {full_hold:.4f} mW at full load; report {arguments.report}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold cells of the final layout by endpoint class, clock gate "
                                     "pair and scan link, with their power.")
    parser.add_argument("--netlist", default="build/flow/final/cte.v")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--power", action="append", default=[],
                        help="WINDOW=FILE: per-instance power report of the power check; full is needed")
    parser.add_argument("--no-power", action="store_true",
                        help="count cells only, for a stage netlist that has no power reports")
    parser.add_argument("--hold-eco-cells", default="build/flow/hold/hold_eco_cells.txt",
                        help="hold ECO list; empty for a stage before the hold ECO")
    parser.add_argument("--cts-netlist", default="",
                        help="netlist of the clock tree stage, to split hold<n> cells by stage")
    parser.add_argument("--leaf-gates", default="", help="leaf gate list of the clock tree stage")
    parser.add_argument("--scan-chains", default="", help="scan chain list of the placement stage")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--report", default="build/reports/hold_cells.txt")
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except common.CheckError as error:
        print(f"{NAME}: cannot report ({error})", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
