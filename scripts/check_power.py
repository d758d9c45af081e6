#!/usr/bin/env python3
# =============================================================================
# check_power.py : idle and partial-load power against full load
# =============================================================================

import argparse
import collections
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

import check_common as common

NAME = "power"
HARNESS = "tb/checks/power_window_tb.sv"
HARNESS_TOP = "power_window_tb"
SCOPE = ("power_window_tb", "bench", "dut")
POWER_SCRIPT = "flow/power.tcl"
SDC = "constraints/cte_func.sdc"
MACRO_MODELS = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv"]
# clk period of the bench runs, from the first clock of design.json, which
# is the grade's (0.800 ns in release 1.4); set by check() before any run
CLOCK_PERIOD_NS = None


def design_clock_period_ns(design_json):
    with open(design_json) as source:
        clocks = json.load(source)["clocks"]
    if not clocks or clocks[0].get("port") != "clk" or not clocks[0].get("period_ns"):
        raise common.CheckError(f"{design_json} gives no clk period as its first clock")
    return float(clocks[0]["period_ns"])
PORTS = ("encap_in", "encap_out", "decap_in", "decap_out")
HANDSHAKES = tuple(f"{port}_{signal}" for port in PORTS for signal in ("tvalid", "tready"))

# window, bench run, figure prefix, limit as a share of full load
WINDOWS = [("full", "workload", "power", None),
           ("idle", "idle", "idle", 0.15),
           ("partial", "partial", "partial", 0.40),
           ("even", "partial", "partial", 0.40)]

# The even window is the partial run with its mean rate spread evenly over
# every cycle, which keeps the decap gates open far longer than frames with
# gaps. It is held to the partial limit.
EVEN_RATE = 0.178
VARIANTS = {"even": ("partial_even", f"+even_rate={EVEN_RATE}")}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


# -----------------------------------------------------------------------------
# Bench runs on the netlist
# -----------------------------------------------------------------------------

def bench_files(design_path):
    if not os.path.isfile(design_path):
        raise common.CheckError(f"missing {design_path}")
    with open(design_path) as source:
        design = json.load(source)
    packages = [path for path in design["files"] if path.endswith("_pkg.sv")]
    files = packages + design["bench"]["files"]
    for path in files + [HARNESS] + MACRO_MODELS:
        if not os.path.isfile(path):
            raise common.CheckError(f"missing {path}")
    return packages, design["bench"]["files"], design["bench"]["top"]


def read_window(text, prefix, run):
    edges = []
    for edge in ("from", "to"):
        found = re.findall(rf"^FIGURE {prefix}_{edge}_ns (\d+)\s*$", text, re.M)
        if len(found) != 1:
            raise common.CheckError(f"run {run} printed {len(found)} FIGURE {prefix}_{edge}_ns lines, not one")
        edges.append(int(found[0]))
    if edges[1] <= edges[0]:
        raise common.CheckError(f"run {run}: window {edges[0]} to {edges[1]} ns is empty")
    return tuple(edges)


def run_bench(arguments, files, top, folder, run, prefix, label=None, plusargs=""):
    code, text, log_path = common.run_simulator(arguments.simulator, files, top, folder, f"bench_{label or run}",
                                                extra=f"{arguments.netlist_options} +test={run} {plusargs} "
                                                      f"+period_ns={CLOCK_PERIOD_NS}".rstrip(),
                                                timeout=arguments.timeout)
    if code != 0 or not re.search(r"^BENCH PASS\s*$", text, re.M) or "BENCH FAIL" in text:
        raise common.CheckError(f"bench run {run} does not pass on the netlist (exit {code}, log {log_path})")
    if "+even_rate" in plusargs and not re.search(r"^POWER_EVEN_RATE ", text, re.M):
        raise common.CheckError(f"bench run {label} did not take the even rate (log {log_path})")
    return read_window(text, prefix, run), log_path


def run_dump(arguments, files, folder, run, prefix, window, label=None, plusargs=""):
    start, end = window
    label = label or run
    dump = os.path.abspath(os.path.join(folder, f"{label}.vcd"))
    if os.path.exists(dump):
        os.remove(dump)
    extra = (f"{arguments.netlist_options} +test={run} +window_from_ns={start} +window_to_ns={end} "
             f"+dump_file={dump} {plusargs} +period_ns={CLOCK_PERIOD_NS}").rstrip()
    code, text, log_path = common.run_simulator(arguments.simulator, files, HARNESS_TOP, folder, f"dump_{label}",
                                                extra=extra, timeout=arguments.timeout)
    opened = re.search(r"^POWER_WINDOW_START (\S+)", text, re.M)
    closed = re.search(r"^POWER_WINDOW_END (\S+) errors (\d+)", text, re.M)
    figure = re.findall(rf"^FIGURE {prefix}_from_ns (\d+)\s*$", text, re.M)
    if code != 0 or not opened or not closed or "BENCH FAIL" in text:
        raise common.CheckError(f"dump run {run} did not complete its window (exit {code}, log {log_path})")
    if "+even_rate" in plusargs and not re.search(r"^POWER_EVEN_RATE ", text, re.M):
        raise common.CheckError(f"dump run {label} did not take the even rate (log {log_path})")
    if float(opened.group(1)) != start or float(closed.group(1)) != end or int(closed.group(2)) != 0:
        raise common.CheckError(f"dump run {run} covered {opened.group(1)} to {closed.group(1)} ns with "
                                f"{closed.group(2)} bench errors, not {start} to {end} ns (log {log_path})")
    if figure != [str(start)]:
        raise common.CheckError(f"dump run {run} started its window at {figure or 'no time'}, "
                                f"the bench run at {start} ns (log {log_path})")
    return dump, log_path


# -----------------------------------------------------------------------------
# Activity files
# -----------------------------------------------------------------------------

TIME_UNITS = {"ps": 1, "ns": 1000, "us": 1000000}


def read_header(dump):
    scope = []
    nets = {}
    unit = None
    found_scope = False
    for raw in dump:
        if raw.startswith(b"$timescale"):
            words = raw.decode().split()
            text = "".join(words[1:-1]) if len(words) > 2 else next(dump).decode().strip()
            match = re.fullmatch(r"(\d+)(ps|ns|us)", text)
            if not match:
                raise common.CheckError(f"unparsed timescale '{text}'")
            unit = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif raw.startswith(b"$scope"):
            scope.append(raw.split()[2].decode())
            found_scope = found_scope or tuple(scope) == SCOPE
        elif raw.startswith(b"$upscope"):
            scope.pop()
        elif raw.startswith(b"$var") and tuple(scope) == SCOPE:
            words = raw.split()
            if words[2] == b"1":
                nets[words[3]] = words[4].decode()
        elif raw.startswith(b"$enddefinitions"):
            break
    if unit is None or not found_scope or not nets:
        raise common.CheckError(f"{dump.name}: no timescale or no nets in scope {'.'.join(SCOPE)}")
    return unit, nets


def last_time(path, unit):
    with open(path, "rb") as dump:
        dump.seek(0, os.SEEK_END)
        size = dump.tell()
        dump.seek(max(0, size - 65536))
        tail = dump.read()
    stamps = re.findall(rb"^#(\d+)\s*$", tail, re.M)
    if not stamps:
        raise common.CheckError(f"{path}: no time stamp at its end")
    return int(stamps[-1]) * unit


def check_span(path, window, run):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise common.CheckError(f"activity file {path} is missing or empty")
    with open(path, "rb") as dump:
        unit, _ = read_header(dump)
        first = None
        for raw in dump:
            if raw.startswith(b"#"):
                first = int(raw[1:]) * unit
                break
    end = last_time(path, unit)
    start_ps, end_ps = window[0] * 1000, window[1] * 1000
    if first != start_ps or end != end_ps:
        raise common.CheckError(f"activity file {path} spans {first / 1000 if first is not None else '?'} to "
                                f"{end / 1000} ns, the window of run {run} is {window[0]} to {window[1]} ns")


def scan_activity(path, watched):
    with open(path, "rb", buffering=1 << 22) as dump:
        _, nets = read_header(dump)
        codes = {name: code for code, name in nets.items()}
        missing = sorted(name for name in ["clk"] + list(HANDSHAKES) + list(watched) if name not in codes)
        if missing:
            raise common.CheckError(f"{path}: nets {', '.join(missing)} are not among the dumped nets")
        clock = codes["clk"]
        watched_codes = {codes[name]: name for name in watched}
        handshake_codes = {codes[name]: name for name in HANDSHAKES}
        level = dict.fromkeys(HANDSHAKES, b"x")
        before = dict(level)
        beats = collections.Counter()
        watched_changes = collections.Counter()
        changes = 0
        clock_edges = 0
        unknown = 0
        in_unknown = set()
        initial = False
        for raw in dump:
            first = raw[:1]
            if first == b"#":
                before = dict(level)
                continue
            if first == b"$":
                initial = raw.startswith(b"$dumpvars") or (initial and not raw.startswith(b"$end"))
                continue
            if first not in (b"0", b"1", b"x", b"z"):
                continue
            code = raw[1:].rstrip()
            if code not in nets:
                continue
            if code in handshake_codes:
                level[handshake_codes[code]] = first
            if initial:
                if first in (b"x", b"z"):
                    in_unknown.add(code)
                continue
            changes += 1
            if code == clock:
                clock_edges += 1
                if first == b"1":
                    for port in PORTS:
                        if before[f"{port}_tvalid"] == b"1" and before[f"{port}_tready"] == b"1":
                            beats[port] += 1
            elif code in watched_codes:
                watched_changes[watched_codes[code]] += 1
            if first in (b"x", b"z"):
                unknown += 1
                in_unknown.add(code)
            elif code in in_unknown:
                unknown += 1
                in_unknown.discard(code)
    if changes == 0:
        raise common.CheckError(f"activity file {path} holds no net changes")
    return {"nets": len(nets), "changes": changes, "unknown": unknown, "clock_edges": clock_edges,
            "watched": watched_changes, "beats": beats}


# -----------------------------------------------------------------------------
# Power analysis
# -----------------------------------------------------------------------------

def run_power_tool(arguments, folder, step, threads, extra_env, log_name):
    environment = dict(os.environ, FLOW_OUT=folder, FLOW_STEP=step, FLOW_THREADS=str(threads), **extra_env)
    command = shlex.split(arguments.openroad) + ["-no_init", "-exit", POWER_SCRIPT]
    log_path = os.path.join(folder, log_name)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise common.CheckError(f"power tool step {step} timed out (log {log_path})")
    with open(log_path, errors="replace") as log:
        text = log.read()
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error:", text, re.M):
        raise common.CheckError(f"power tool step {step} failed, exit {result.returncode} (log {log_path})")
    return text, log_path


def parse_design_power(path):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing power report {path}")
    groups = {}
    row = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")
    with open(path) as report:
        for raw in report:
            line = raw.strip()
            if not line or set(line) == {"-"} or line.startswith("Group") or line.startswith("Power"):
                continue
            if re.fullmatch(rf"({NUMBER}%\s*)+", line):
                continue
            match = row.match(line)
            if not match or match.group(1) not in GROUPS or match.group(1) in groups:
                raise common.CheckError(f"{path}: unparsed line '{line}'")
            groups[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
    if set(groups) != set(GROUPS):
        raise common.CheckError(f"{path}: groups {', '.join(sorted(set(GROUPS) - set(groups)))} missing")
    cells = sum(groups[group][3] for group in CELL_GROUPS)
    rest = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
    if abs(cells - rest) > 1e-3 * max(groups["Total"][3], 1e-9):
        raise common.CheckError(f"{path}: cell groups add to {cells:.4f} mW, total less macros {rest:.4f} mW")
    return groups


def parse_instance_power(path, netlist):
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
            powers[name] = float(match.group(4)) * 1e3
    if not powers:
        raise common.CheckError(f"{path}: no instances")
    return powers


def parse_annotation(path):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing annotation report {path}")
    counts = {}
    with open(path) as report:
        for raw in report:
            line = raw.strip()
            if not line:
                continue
            match = re.fullmatch(r"([\w ]+?)\s+(\d+)", line)
            if not match:
                raise common.CheckError(f"{path}: unparsed line '{line}'")
            counts[match.group(1)] = int(match.group(2))
    if counts.get("vcd", 0) == 0 or "unannotated" not in counts:
        raise common.CheckError(f"{path}: no pins annotated from the activity file")
    return counts


# -----------------------------------------------------------------------------
# Units and clock network of the flat netlist
# -----------------------------------------------------------------------------

def connectivity(netlist, directions):
    outputs = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        known = directions.get(master, {})
        for pin, net in pins.items():
            bits = net if isinstance(net, tuple) else (net,)
            for bit in bits:
                if not isinstance(bit, str) or bit.startswith("const:"):
                    continue
                if known.get(pin) == "OUTPUT":
                    outputs[name].append(bit)
                elif known.get(pin) == "INPUT":
                    sinks[bit].append((name, pin))
    return outputs, sinks


CLOCK_STAGES = ("buffers from the clock ports", "clock gates of the RTL", "buffers behind RTL gates",
                "clock gates inferred by synthesis", "buffers behind inferred gates")


def clock_tree(netlist, outputs, sinks):
    # Each cell that drives a clock net gets the stage of the nearest clock
    # gate above it. Gates of the RTL keep a hierarchical name.
    stages = {}
    pending = [("clk", 0), ("pclk", 0)]
    seen = {"clk", "pclk"}
    while pending:
        net, above = pending.pop()
        for name, pin in sinks.get(net, ()):
            master = netlist.instances[name][0]
            if master.startswith("ICG") and pin == "CLK":
                stage = 1 if "." in name else 3
                below = stage + 1
            elif re.match(r"(BUF|INV|HB)", master):
                stage = above
                below = above
            else:
                continue
            stages[name] = CLOCK_STAGES[stage]
            for out in outputs[name]:
                if out not in seen:
                    seen.add(out)
                    pending.append((out, below))
    return stages


def rtl_gate_outputs(netlist, stages):
    return {netlist.instances[name][1]["GCLK"]: name for name, stage in stages.items()
            if stage == CLOCK_STAGES[1]}


def unit_labels(netlist, outputs, sinks):
    # A flat netlist keeps the hierarchy only in register and macro names, so
    # every other cell takes the unit that most of its fanout belongs to.
    ports = {name for name, kind in netlist.ports.items() if kind == "output"}

    def base(name):
        if "." in name:
            return name.split(".")[0]
        if common.flop_masters(netlist.instances[name][0]):
            return "top"
        return None

    def fanout(name):
        for net in outputs[name]:
            if net.split("[")[0] in ports:
                yield "top"
            for sink, _ in sinks.get(net, ()):
                yield sink

    labels = {}
    visiting = set()
    for root in netlist.instances:
        stack = [(root, False)]
        while stack:
            name, ready = stack.pop()
            if name in labels:
                continue
            known = base(name)
            if known:
                labels[name] = known
                continue
            if ready:
                votes = collections.Counter("top" if sink == "top" else labels[sink]
                                            for sink in fanout(name) if sink == "top" or sink in labels)
                labels[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else "top"
                visiting.discard(name)
                continue
            if name in visiting:
                continue
            visiting.add(name)
            stack.append((name, True))
            stack.extend((sink, False) for sink in fanout(name)
                         if sink != "top" and sink not in labels and sink not in visiting)
    return labels


def unit_table(powers, netlist, labels, stages):
    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, power in powers.items():
        master = netlist.instances[name][0]
        if master.startswith("fakeram"):
            continue
        if name in stages:
            column = 0
        elif common.flop_masters(master):
            column = 1
        else:
            column = 2
        table[labels.get(name, "top")][column] += power
    return table


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def reused_activity(arguments):
    reused = {}
    for entry in arguments.activity:
        window, _, path = entry.partition("=")
        if window not in [name for name, _, _, _ in WINDOWS] or not path:
            raise common.CheckError(f"--activity {entry}: expected WINDOW=FILE with a window of "
                                    f"{', '.join(name for name, _, _, _ in WINDOWS)}")
        reused[window] = path
    return reused


def extracted_nets(text, def_file):
    created = re.search(r"Created (\d+) nets", text)
    extracted = re.search(r"Extract (\d+) nets, (\d+) rsegs", text)
    if not created or not extracted or int(extracted.group(2)) == 0:
        raise common.CheckError(f"no wires extracted from {def_file}; the layout may not be routed")
    if created.group(1) != extracted.group(1):
        raise common.CheckError(f"{extracted.group(1)} of {created.group(1)} nets extracted from {def_file}")
    return int(extracted.group(1))


def check(arguments):
    global CLOCK_PERIOD_NS
    began = time.time()
    CLOCK_PERIOD_NS = design_clock_period_ns(arguments.design)
    for path in (arguments.netlist, arguments.def_file, POWER_SCRIPT, SDC):
        if not os.path.isfile(path):
            raise common.CheckError(f"missing {path}")
    reused = reused_activity(arguments)
    packages, bench, bench_top = bench_files(arguments.design)
    folder = arguments.work
    os.makedirs(folder, exist_ok=True)
    jobs = max(1, arguments.jobs)
    stale = ["cte.spef"] + [f"{kind}_{name}.rpt" for kind in ("power", "annotation", "instances")
                            for name, _, _, _ in WINDOWS]
    for output in stale:
        if os.path.exists(os.path.join(folder, output)):
            os.remove(os.path.join(folder, output))

    netlist = common.read_netlist(arguments.netlist)
    directions = common.read_lef_directions(common.platform_lefs(arguments.platform))
    wrappers = common.write_vt_wrappers(netlist, directions, os.path.join(folder, "vt_wrappers.v"))
    cells = packages + common.kit_cell_files(arguments.platform) + [wrappers] + MACRO_MODELS + \
        [arguments.netlist]

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        extraction = pool.submit(run_power_tool, arguments, folder, "extract", 1,
                                 {"FLOW_DEF": arguments.def_file}, "extract.log")

        # windows from the bench's own runs on the netlist
        benches = {}
        for name, run, prefix, _ in WINDOWS:
            if name in VARIANTS:
                benches[name] = pool.submit(run_bench, arguments, cells + bench + [HARNESS], HARNESS_TOP, folder,
                                            run, prefix, *VARIANTS[name])
            else:
                benches[name] = pool.submit(run_bench, arguments, cells + bench, bench_top, folder, run, prefix)
        outputs, sinks = connectivity(netlist, directions)
        stages = clock_tree(netlist, outputs, sinks)
        labels = unit_labels(netlist, outputs, sinks)
        gates = rtl_gate_outputs(netlist, stages)
        windows = {name: benches[name].result()[0] for name in benches}
        for name, run, _, _ in WINDOWS:
            if name in reused:
                check_span(reused[name], windows[name], run)

        # one dump a window
        dumps = {name: pool.submit(run_dump, arguments, cells + bench + [HARNESS], folder, run, prefix,
                                   windows[name], *VARIANTS.get(name, ()))
                 for name, run, prefix, _ in WINDOWS if name not in reused}
        activity = dict(reused)
        activity.update({name: dumps[name].result()[0] for name in dumps})
        for name, run, _, _ in WINDOWS:
            check_span(activity[name], windows[name], run)
        extracted = extracted_nets(extraction.result()[0], arguments.def_file)

        sessions = min(len(WINDOWS), jobs)
        threads = max(1, jobs // sessions)
        reports = {name: pool.submit(run_power_tool, arguments, folder, "power", threads,
                                     {"FLOW_NETLIST": arguments.netlist, "FLOW_WINDOW": name,
                                      "FLOW_SCOPE": "/".join(SCOPE), "FLOW_ACTIVITY": activity[name]},
                                     f"power_{name}.log")
                   for name, _, _, _ in WINDOWS}
        statistics = {name: scan_activity(activity[name], gates) for name, _, _, _ in WINDOWS}
        for name in reports:
            reports[name].result()

    # reports
    design = {}
    annotation = {}
    instances = {}
    problems = []
    for name, _, _, _ in WINDOWS:
        design[name] = parse_design_power(os.path.join(folder, f"power_{name}.rpt"))
        annotation[name] = parse_annotation(os.path.join(folder, f"annotation_{name}.rpt"))
        instances[name] = parse_instance_power(os.path.join(folder, f"instances_{name}.rpt"), netlist)
        cell_sum = sum(power for instance, power in instances[name].items()
                       if not netlist.instances[instance][0].startswith("fakeram"))
        cell_total = sum(design[name][group][3] for group in CELL_GROUPS)
        if abs(cell_sum - cell_total) > 5e-3 * cell_total:
            problems.append(f"window {name}: instances add to {cell_sum:.3f} mW, the design report gives "
                            f"{cell_total:.3f} mW")
        expected = round((windows[name][1] - windows[name][0]) / CLOCK_PERIOD_NS) * 2
        if abs(statistics[name]["clock_edges"] - expected) > 2:
            problems.append(f"window {name}: clk changes {statistics[name]['clock_edges']} times in the dump, "
                            f"{expected} expected from the window")
        if annotation[name]["unannotated"] != 0:
            problems.append(f"window {name}: {annotation[name]['unannotated']} pins have no activity from the dump")
    if problems:
        raise common.CheckError("; ".join(problems))

    # figures and verdict
    cell_power = {name: sum(design[name][group][3] for group in CELL_GROUPS) for name, _, _, _ in WINDOWS}
    full = cell_power["full"]
    if full <= 0:
        raise common.CheckError("full-load standard-cell power is zero")
    shares = {name: cell_power[name] / full for name in cell_power}
    verdicts = {name: limit is None or shares[name] <= limit for name, _, _, limit in WINDOWS}
    passed = all(verdicts.values())
    figure = ", ".join(f"{name} {100 * shares[name]:.1f}% of full load (limit {100 * limit:.0f}%)"
                       for name, _, _, limit in WINDOWS if limit is not None)
    figure += "".join(f", {name} {100 * shares[name]:.1f}% of full load (not judged)"
                      for name, _, _, limit in WINDOWS if limit is None and name != "full")
    figure += f", full {full:.2f} mW"

    lines = [f"command       {' '.join(shlex.quote(word) for word in sys.argv)}",
             f"netlist       {arguments.netlist}",
             f"layout        {arguments.def_file}",
             f"parasitics    {os.path.join(folder, 'cte.spef')}, {extracted} nets extracted from the layout "
             f"with the kit's rcx rules",
             "libraries     typical (TT) views of the LVT, RVT and SLVT cells and of both macros",
             f"constraints   {SDC}, clocks propagated",
             f"activity      zero-delay simulation of the netlist from an unknown start, one VCD a window from "
             f"scope {'.'.join(SCOPE)}",
             f"elapsed       {time.time() - began:.0f} s with {jobs} jobs",
             "",
             "Standard-cell power is the sum of the Sequential, Combinational and Clock groups of the power "
             "report.",
             "Glitch power is not included. Macro power is listed apart and is an estimate, because the",
             "macros have abstract typical-only views.",
             "",
             "window   run        from_ns   to_ns  cycles   cells_mW    seq_mW   comb_mW  clock_mW  macro_mW"
             "   of_full  limit  verdict"]
    for name, run, _, limit in WINDOWS:
        start, end = windows[name]
        groups = design[name]
        verdict = "-" if limit is None else ("pass" if verdicts[name] else "FAIL")
        lines.append(f"{name:<8} {run:<9} {start:>8} {end:>7} {round((end - start) / CLOCK_PERIOD_NS):>7} "
                     f"{cell_power[name]:>10.3f} {groups['Sequential'][3]:>9.3f} "
                     f"{groups['Combinational'][3]:>9.3f} {groups['Clock'][3]:>9.3f} {groups['Macro'][3]:>9.3f} "
                     f"{100 * shares[name]:>8.1f}% {'-' if limit is None else f'{100 * limit:.0f}%':>6} "
                     f"{verdict:>8}")
    over = [f"{name} window: {100 * shares[name]:.1f}% of full load, above its limit of {100 * limit:.0f}%"
            for name, _, _, limit in WINDOWS if not verdicts[name]]
    if over:
        lines += [""] + over

    lines += ["",
              "Activity of the one-bit nets of the netlist's top module in each dump. Changes to or from an",
              "unknown value come mainly from macro read data, which the macro models leave unknown after a",
              "cycle without an access, and from the logic that it feeds. The power engine counts such a",
              "change as part of a transition.",
              "",
              "window       nets    changes  unknown_changes  share  clk_changes  pins_annotated  unannotated"]
    for name, _, _, _ in WINDOWS:
        stats = statistics[name]
        lines.append(f"{name:<8} {stats['nets']:>8} {stats['changes']:>10} {stats['unknown']:>16} "
                     f"{100 * stats['unknown'] / stats['changes']:>5.1f}% {stats['clock_edges']:>12} "
                     f"{annotation[name]['vcd']:>15} {annotation[name]['unannotated']:>12}")

    lines += ["",
              "Load in each window, in beats transferred per 1,000 clk cycles, counted from the dump.",
              "",
              "window  " + "".join(f"{port:>11}" for port in PORTS)]
    for name, _, _, _ in WINDOWS:
        cycles = max(1, statistics[name]["clock_edges"] // 2)
        lines.append(f"{name:<8}" + "".join(f"{1000 * statistics[name]['beats'][port] / cycles:>11.0f}"
                                             for port in PORTS))

    lines += ["",
              "Share of clk cycles in which each clock gate of the RTL passes the clock.",
              "",
              "gate                          " + "".join(f"{name:>9}" for name, _, _, _ in WINDOWS)]
    for net, gate in sorted(gates.items(), key=lambda item: item[1]):
        shares_open = [statistics[name]["watched"][net] / max(1, statistics[name]["clock_edges"])
                       for name, _, _, _ in WINDOWS]
        lines.append(f"{gate:<30}" + "".join(f"{100 * share:>8.1f}%" for share in shares_open))

    lines += ["",
              "Clock tree power in mW by stage. A stage is set by the nearest clock gate above the cell.",
              "",
              "stage                              " + "".join(f"{name:>9}" for name, _, _, _ in WINDOWS)]
    for stage in CLOCK_STAGES:
        powers = [sum(power for instance, power in instances[name].items() if stages.get(instance) == stage)
                  for name, _, _, _ in WINDOWS]
        lines.append(f"{stage:<35}" + "".join(f"{power:>9.3f}" for power in powers))

    lines += ["",
              "Standard-cell power by unit in mW. Cells outside the named registers take the unit of most of",
              "their fanout, and top holds the top-level registers and port buffers. The clock tree is",
              "every buffer, inverter and clock gate that drives a clock net."]
    for name, _, _, _ in WINDOWS:
        table = unit_table(instances[name], netlist, labels, stages)
        lines += ["", f"window {name}", "unit                     clock_tree     flops     logic     total   share"]
        for unit in sorted(table, key=lambda unit: (-sum(table[unit]), unit)):
            row = table[unit]
            if sum(row) < 5e-4:
                continue
            lines.append(f"{unit:<24} {row[0]:>10.3f} {row[1]:>9.3f} {row[2]:>9.3f} {sum(row):>9.3f} "
                         f"{100 * sum(row) / cell_power[name]:>6.1f}%")
        sums = [sum(row[column] for row in table.values()) for column in range(3)]
        lines.append(f"{'all units':<24} {sums[0]:>10.3f} {sums[1]:>9.3f} {sums[2]:>9.3f} {sum(sums):>9.3f}")

    lines += ["", f"Logs, dumps and reports are in {folder}."]
    return common.finish(NAME, passed, figure, arguments.report, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("SIM_COMMAND", ""))
    parser.add_argument("--netlist-options", default=os.environ.get("SIM_NETLIST_OPTIONS", ""))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", default="build/flow/final/cte.v")
    parser.add_argument("--def", dest="def_file", default="build/flow/final/cte.def")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--activity", action="append", default=[],
                        help="WINDOW=FILE: take this window's dump from FILE instead of simulating it")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--report", default="build/checks/power.txt")
    arguments = parser.parse_args()
    return common.run_guarded(NAME, arguments.report, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
