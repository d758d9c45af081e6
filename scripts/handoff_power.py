#!/usr/bin/env python3
# =============================================================================
# handoff_power.py : power and static IR drop of each workload
# =============================================================================

import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
import types

import check_common as common
import check_power
import check_sram_enable

NAME = "handoff_power"
POWER_SCRIPT = "flow/power.tcl"
IR_LIMIT_PCT = 3.0
IR_SCALE = 1.25
MICRONS = 1000

# window of the power check, bench run of the enable monitor, its window
# figures, and whether no macro may be enabled in it
WINDOWS = [("idle", "idle", "idle_from_ns", "idle_to_ns", True),
           ("partial", "partial", "partial_from_ns", "partial_to_ns", False),
           ("full", "workload", "power_from_ns", "power_to_ns", False)]
TITLES = {"idle": "Idle (clocks running, no traffic)",
          "partial": "Partial load (decap at a quarter of line rate in frames with gaps, encap idle)",
          "full": "Full load (both directions at line rate, every frame fragmented or reassembled)"}
LIMITS = {"idle": 0.15, "partial": 0.40}


# -----------------------------------------------------------------------------
# Power check results
# -----------------------------------------------------------------------------

def read_power_check(path):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing power check report {path}")
    text = open(path).read()
    head = text.splitlines()[0] if text else ""
    if not re.match(r"(PASS|FAIL) power: idle ", head):
        raise common.CheckError(f"{path}: the power check did not complete ({head[:100]})")
    windows = {}
    for name, run, start, end, cycles in re.findall(r"^(\w+)\s+(\w+)\s+(\d+)\s+(\d+)\s+(\d+)\s+[-\d.]+\s", text, re.M):
        windows.setdefault(name, (run, int(start), int(end), int(cycles)))
    for name in [window[0] for window in WINDOWS] + ["even"]:
        if name not in windows:
            raise common.CheckError(f"{path}: no window {name}")
    loads = {}
    block = text[text.index("Load in each window"):]
    for name, *beats in re.findall(r"^(\w+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$", block, re.M):
        loads.setdefault(name, [int(value) for value in beats])
    return head, windows, loads


def cell_groups(groups):
    # dynamic power of each cell group, with the leakage of all three apart
    rows = {group: groups[group][0] + groups[group][1] for group in check_power.CELL_GROUPS}
    rows["Leakage"] = sum(groups[group][2] for group in check_power.CELL_GROUPS)
    rows["Cells"] = sum(groups[group][3] for group in check_power.CELL_GROUPS)
    return rows


# -----------------------------------------------------------------------------
# SRAM enable duty of each window
# -----------------------------------------------------------------------------

def sram_runs(arguments):
    rtl = common.rtl_files(arguments.design)
    with open(arguments.design) as source:
        bench = json.load(source).get("bench", {}).get("files", [])
    models = sorted(os.path.join("tb", "models", name) for name in os.listdir(os.path.join("tb", "models"))
                    if name.endswith(".sv"))
    # The monitor's runs take the grade's clk period, as the power check's do,
    # so that their windows fall on the same nanoseconds.
    period = check_power.design_clock_period_ns(arguments.design)
    settings = types.SimpleNamespace(simulator=arguments.simulator, plusargs=f"+period_ns={period}",
                                     work=arguments.sram_work, timeout=arguments.timeout)
    os.makedirs(arguments.sram_work, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {name: pool.submit(check_sram_enable.run_bench, settings, rtl, bench, models, test, start, end, idle)
                   for name, test, start, end, idle in WINDOWS}
        runs = {name: future.result() for name, future in futures.items()}
    for name, run in runs.items():
        if run["problems"]:
            raise common.CheckError(f"enable monitor run {run['test']}: {'; '.join(run['problems'])} "
                                    f"(log {run['log']})")
    return runs


def macro_instances(netlist):
    found = {}
    for name, (master, _) in netlist.instances.items():
        if master in check_sram_enable.FULL_ENABLE_MW:
            found[name.split(".")[-2]] = (name, master)
    expected = [macro for macro, _ in check_sram_enable.MACROS]
    if sorted(found) != sorted(expected):
        raise common.CheckError(f"macros {', '.join(sorted(found))} in the netlist, {', '.join(expected)} expected")
    for macro, master in check_sram_enable.MACROS:
        if found[macro][1] != master:
            raise common.CheckError(f"{found[macro][0]} is a {found[macro][1]}, not a {master}")
    return found


# -----------------------------------------------------------------------------
# Feed points and supply
# -----------------------------------------------------------------------------

def feed_points(config_path):
    with open(config_path, "rb") as source:
        sources = tomllib.load(source).get("power", {}).get("sources", {})
    if set(sources) != {"VDD", "VSS"} or not all(sources.values()):
        raise common.CheckError(f"{config_path}: [power] sources for VDD and VSS are missing")
    return sources


def strap_width(def_path, layer):
    units = None
    widths = set()
    in_nets = False
    with open(def_path) as layout:
        for line in layout:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_nets = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_nets:
                for width in re.findall(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE", line):
                    widths.add(float(width) / units)
    if len(widths) != 1:
        raise common.CheckError(f"{def_path}: {layer} straps of {len(widths)} widths, one expected")
    return widths.pop()


def typical_volts(platform):
    path = os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as library:
        for line in library:
            match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)\s*;", line)
            if match:
                return float(match.group(1))
    raise common.CheckError(f"{path}: no nom_voltage")


# -----------------------------------------------------------------------------
# IR drop sessions
# -----------------------------------------------------------------------------

def run_ir(arguments, label, powers_path, scale, sources_stem, volts):
    environment = dict(os.environ, FLOW_OUT=arguments.work, FLOW_STEP="ir", FLOW_THREADS="1",
                       FLOW_DEF=arguments.def_file, FLOW_POWERS=powers_path, FLOW_SCALE=str(scale),
                       FLOW_SOURCES=sources_stem, FLOW_VOLTS=str(volts), FLOW_LABEL=label)
    log_path = os.path.join(arguments.work, f"ir_{label}.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(arguments.openroad.split() + ["-no_init", "-exit", POWER_SCRIPT],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise common.CheckError(f"IR drop session {label} timed out (log {log_path})")
    text = open(log_path, errors="replace").read()
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error:", text, re.M):
        raise common.CheckError(f"IR drop session {label} failed (log {log_path})")
    rails = {}
    for block in re.findall(r"#+ IR report #+\n(.*?)\n#+", text, re.S):
        fields = dict(re.findall(r"^([\w ]+?)\s*:\s*(\S+)", block, re.M))
        try:
            rails[fields["Net"]] = {"power_w": float(fields["Total power"]),
                                    "worst_v": float(fields["Worstcase IR drop"]),
                                    "average_v": float(fields["Average IR drop"]),
                                    "percent": float(fields["Percentage drop"])}
        except (KeyError, ValueError):
            raise common.CheckError(f"IR drop session {label}: unparsed report (log {log_path})")
    if set(rails) != {"VDD", "VSS"}:
        raise common.CheckError(f"IR drop session {label}: reports for {', '.join(sorted(rails)) or 'no net'}")
    listed = re.search(r"^instances (\d+) listed (\d+) power_w (\S+)", text, re.M)
    if not listed:
        raise common.CheckError(f"IR drop session {label}: no power summary (log {log_path})")
    resistances = dict(re.findall(r"^resistance (\S+)\s+(\S+) ohm", text, re.M))
    for net, rail in rails.items():
        rail["worst"] = worst_node(os.path.join(arguments.work, f"ir_{label}_{net}.csv"), net, volts)
    return {"rails": rails, "instances": int(listed.group(1)), "power_w": float(listed.group(3)),
            "resistances": resistances, "log": log_path}


def worst_node(path, net, volts):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing voltage file {path}")
    worst = None
    with open(path) as source:
        header = source.readline().strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise common.CheckError(f"{path}: unexpected columns {header}")
        for line in source:
            instance, _, layer, x, y, voltage = line.strip().split(",")
            drop = volts - float(voltage) if net == "VDD" else float(voltage)
            if worst is None or drop > worst[0]:
                worst = (drop, instance, layer, float(x), float(y))
    if worst is None:
        raise common.CheckError(f"{path}: no pins")
    return worst


# -----------------------------------------------------------------------------
# Sign-off figures for comparison
# -----------------------------------------------------------------------------

def signoff_figures(folder, def_path):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        return None
    with open(report) as source:
        data = json.load(source)
    digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
    same = any(value == digest for value in data.get("inputs", {}).values())
    rails = {}
    for net in ("VDD", "VSS"):
        log_path = os.path.join(folder, "ir", f"{net}.log")
        if os.path.isfile(log_path):
            match = re.search(r"Percentage drop\s*:\s*(\S+)", open(log_path).read())
            if match:
                rails[net] = float(match.group(1))
    figures = data.get("figures", {})
    return {"verdict": data.get("verdict"), "same_layout": same, "rails": rails,
            "power_mw": figures.get("power_mw"), "macro_mw": figures.get("macro_power_mw")}


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def window_lines(arguments, name, check_window, load, groups, srams, macros, total_mw, ir, volts, points):
    run, start, end, cycles = check_window
    lines = [f"{TITLES[name]}",
             "",
             f"layout        {arguments.def_file} ({arguments.run_label})",
             f"netlist       {arguments.netlist}",
             f"window        bench run {run}, {start} ns to {end} ns, {cycles} cycles of clk",
             "load          " + ", ".join(f"{port} {beats}" for port, beats in zip(check_power.PORTS, load))
             + " beats per 1,000 cycles",
             f"cells         typical corner, extracted parasitics, activity of the bench run on the netlist",
             f"SRAMs         4 mW per 256x256 and 1.2 mW per 256x64 at full enable, times the enable duty",
             f"              of the bench run on the RTL in the same window (estimate, typical-only views)",
             "",
             "Standard-cell power in mW. Sequential, combinational and clock are dynamic power;",
             "leakage is that of all three groups.",
             "",
             "group              mW",
             "---------------- --------"]
    for group in ("Sequential", "Combinational", "Clock", "Leakage"):
        lines.append(f"{group.lower():<16} {groups[group]:>8.3f}")
    lines += [f"{'cells':<16} {groups['Cells']:>8.3f}",
              "",
              "SRAM power in mW.",
              "",
              "instance                             master             duty       mW",
              "------------------------------------ ---------------- -------- --------"]
    for macro, _ in check_sram_enable.MACROS:
        row = srams["rows"][macro]
        lines.append(f"{macros[macro][0]:<36} {row['master']:<16} {row['duty']:>8.4f} {row['mw']:>8.4f}")
    sram_mw = sum(row["mw"] for row in srams["rows"].values())
    lines += [f"{'SRAMs':<36} {'':<16} {'':>8} {sram_mw:>8.4f}",
              "",
              f"Total power {total_mw:.3f} mW ({groups['Cells']:.3f} mW of cells and {sram_mw:.4f} mW of SRAMs).",
              "",
              f"Static IR drop of each rail, fed at {points['VDD']} VDD and {points['VSS']} VSS points under the",
              f"bumps (signoff/cte_base.toml, [power] sources), on a supply of {volts:.2f} V. The worst pin is",
              "named with its place in um.",
              "",
              "scale rail  power_mW worst_mV worst_% average_mV  limit verdict  worst pin",
              "----- ---- --------- -------- ------- ---------- ------ -------  ---------"]
    for scale, session in ir:
        for net in ("VDD", "VSS"):
            rail = session["rails"][net]
            limit = f"{IR_LIMIT_PCT:.0f}%" if scale == IR_SCALE else "-"
            verdict = ("pass" if rail["percent"] <= IR_LIMIT_PCT else "FAIL") if scale == IR_SCALE else "-"
            drop, instance, _, x, y = rail["worst"]
            lines.append(f"{scale:>5.2f} {net:<4} {1000 * session['power_w']:>9.3f} {1000 * drop:>8.2f} "
                         f"{rail['percent']:>7.2f} {1000 * rail['average_v']:>10.2f} {limit:>6} {verdict:>7}  "
                         f"{instance} ({x:.1f}, {y:.1f})")
    return lines


def check(arguments):
    for path in (arguments.netlist, arguments.def_file, arguments.config, POWER_SCRIPT):
        if not os.path.isfile(path):
            raise common.CheckError(f"missing {path}")
    os.makedirs(arguments.work, exist_ok=True)
    os.makedirs(arguments.out, exist_ok=True)

    head, windows, loads = read_power_check(arguments.power_report)
    netlist = common.read_netlist(arguments.netlist)
    macros = macro_instances(netlist)
    srams = sram_runs(arguments)
    for name, test, _, _, _ in WINDOWS:
        _, start, end, _ = windows[name]
        if (srams[name]["start_ns"], srams[name]["end_ns"]) != (start, end):
            raise common.CheckError(f"window {name}: the enable monitor's run {test} spans "
                                    f"{srams[name]['start_ns']} to {srams[name]['end_ns']} ns, the power check's "
                                    f"{start} to {end} ns")

    # per-instance power of each window
    groups = {}
    powers = {}
    for name, _, _, _, _ in WINDOWS:
        design = check_power.parse_design_power(os.path.join(arguments.power_work, f"power_{name}.rpt"))
        groups[name] = cell_groups(design)
        instances = check_power.parse_instance_power(os.path.join(arguments.power_work, f"instances_{name}.rpt"),
                                                     netlist)
        for macro, (instance, _) in macros.items():
            instances[instance] = srams[name]["rows"][macro]["mw"]
        missing = set(netlist.instances) - set(instances)
        if missing:
            raise common.CheckError(f"window {name}: no power for {len(missing)} instances, such as {min(missing)}")
        powers[name] = os.path.join(arguments.work, f"powers_{name}.txt")
        with open(powers[name], "w") as out:
            for instance, milliwatts in instances.items():
                out.write(f"{instance} {milliwatts / 1000:.6e}\n")
        groups[name]["Total"] = sum(instances.values())

    # feed points, as sign-off places them: a square of the strap's width
    sources = feed_points(arguments.config)
    size = strap_width(arguments.def_file, "M9")
    volts = typical_volts(arguments.platform)
    stem = os.path.join(arguments.work, "sources")
    for net, points in sources.items():
        with open(f"{stem}_{net}.csv", "w") as out:
            for layer, x, y in points:
                if layer != "M9":
                    raise common.CheckError(f"feed point of {net} on {layer}; the grid is fed on M9")
                out.write(f"{x:.3f}, {y:.3f}, {size:.3f}, {volts if net == 'VDD' else 0.0}\n")

    sessions = [(name, 1.0) for name, _, _, _, _ in WINDOWS] + [("full", IR_SCALE)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(2, arguments.jobs))) as pool:
        futures = {(name, scale): pool.submit(run_ir, arguments, f"{name}_x{scale:.2f}", powers[name], scale, stem,
                                              volts)
                   for name, scale in sessions}
        results = {key: future.result() for key, future in futures.items()}
    for (name, scale), result in results.items():
        expected = groups[name]["Total"] * scale / 1000
        if result["instances"] != len(netlist.instances):
            raise common.CheckError(f"IR session {name}: {result['instances']} instances in the layout, "
                                    f"{len(netlist.instances)} in the netlist")
        for net, rail in result["rails"].items():
            if abs(rail["power_w"] - expected) > 0.005 * expected + 1e-7:
                raise common.CheckError(f"IR session {name} x{scale}: {net} reports {rail['power_w']:.4e} W, "
                                        f"{expected:.4e} W listed")

    # reports
    full_cells = groups["full"]["Cells"]
    summary = []
    figures = {}
    for name, _, _, _, _ in WINDOWS:
        ir = [(scale, results[(key, scale)]) for key, scale in sessions if key == name]
        lines = window_lines(arguments, name, windows[name], loads[name], groups[name], srams[name], macros,
                             groups[name]["Total"], ir, volts, {net: len(points) for net, points in sources.items()})
        share = groups[name]["Cells"] / full_cells
        if name in LIMITS:
            lines += ["", f"Standard-cell power is {100 * share:.1f}% of full load, against at most "
                          f"{100 * LIMITS[name]:.0f}% ({'pass' if share <= LIMITS[name] else 'FAIL'})."]
        figures[name] = {"share": share, "ir": {scale: session["rails"] for scale, session in ir}}
        if name == "partial":
            even = check_power.parse_design_power(os.path.join(arguments.power_work, "power_even.rpt"))
            even_cells = cell_groups(even)["Cells"]
            figures["even"] = even_cells / full_cells
            lines += ["",
                      f"The same mean rate spread evenly over every cycle (bench run partial with a rate of "
                      f"{check_power.EVEN_RATE} of beats",
                      f"and no gaps, {loads['even'][2]} beats per 1,000 cycles on decap_in) gives "
                      f"{even_cells:.3f} mW of standard cells,",
                      f"{100 * figures['even']:.1f}% of full load, against at most {100 * LIMITS['partial']:.0f}% "
                      f"({'pass' if figures['even'] <= LIMITS['partial'] else 'FAIL'})."]
        with open(os.path.join(arguments.out, f"cte_power_{name}.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")
        summary.append((name, groups[name], share, ir))

    full_ir = figures["full"]["ir"][IR_SCALE]
    passed = (head.startswith("PASS") and all(rail["percent"] <= IR_LIMIT_PCT for rail in full_ir.values()))
    lines = [f"layout       {arguments.def_file} ({arguments.run_label})",
             f"power check  {head}",
             f"resistance   " + ", ".join(f"{layer} {value}" for layer, value in
                                          results[('full', 1.0)]["resistances"].items()) + " ohm (per square or cut)",
             "",
             "window   cells_mW  SRAM_mW  total_mW  of_full  VDD_%  VSS_%",
             "-------- -------- -------- --------- -------- ------ ------"]
    for name, group, share, ir in summary:
        rails = ir[0][1]["rails"]
        sram_mw = group["Total"] - group["Cells"]
        lines.append(f"{name:<8} {group['Cells']:>8.3f} {sram_mw:>8.4f} {group['Total']:>9.3f} {100 * share:>7.1f}% "
                     f"{rails['VDD']['percent']:>6.2f} {rails['VSS']['percent']:>6.2f}")
    lines += ["",
              f"full load at {IR_SCALE} times its power: VDD {full_ir['VDD']['percent']:.2f}%, "
              f"VSS {full_ir['VSS']['percent']:.2f}% (limit {IR_LIMIT_PCT:.0f}% each)",
              f"partial load spread evenly: {100 * figures['even']:.1f}% of full load (limit "
              f"{100 * LIMITS['partial']:.0f}%)"]
    signoff = signoff_figures(arguments.signoff_dir, arguments.def_file) if arguments.signoff_dir else None
    if arguments.signoff_dir and not signoff:
        lines += ["", f"sign-off     none compared: no report.json in {arguments.signoff_dir}"]
    if signoff:
        layout = "the same layout" if signoff["same_layout"] else "another layout"
        lines += ["",
                  f"sign-off     {arguments.signoff_dir} ({signoff['verdict']}, {layout}): full load "
                  + ", ".join(f"{net} {value:.2f}%" for net, value in signoff["rails"].items())
                  + f", {signoff['power_mw']:.2f} mW of which {signoff['macro_mw']:.2f} mW SRAMs"]
    figure = (f"idle {100 * figures['idle']['share']:.1f}%, partial {100 * figures['partial']['share']:.1f}% of full "
              f"load; full-load IR at {IR_SCALE}x VDD {full_ir['VDD']['percent']:.2f}%, "
              f"VSS {full_ir['VSS']['percent']:.2f}% (limit {IR_LIMIT_PCT:.0f}%)")
    return common.finish(NAME, passed, figure, os.path.join(arguments.out, "cte_power.txt"), lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("SIM_COMMAND", ""))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", default="build/flow/final/cte.v")
    parser.add_argument("--def", dest="def_file", default="build/flow/final/cte.def")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--config", default="signoff/cte_base.toml")
    parser.add_argument("--power-report", default="build/flow/handoff/work/power_check.txt")
    parser.add_argument("--power-work", default="build/flow/handoff/work/power")
    parser.add_argument("--sram-work", default="build/flow/handoff/work/sram")
    parser.add_argument("--signoff-dir", default="build/signoff/cte")
    parser.add_argument("--run-label", default="layout not named")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default="build/flow/handoff/work/ir")
    parser.add_argument("--out", default="build/flow/handoff")
    arguments = parser.parse_args()
    return common.run_guarded(NAME, os.path.join(arguments.out, "cte_power.txt"), lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
