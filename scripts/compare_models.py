#!/usr/bin/env python3
# =============================================================================
# compare_models.py : timing models against the routed layout at the ports
# =============================================================================

import argparse
import concurrent.futures
import os
import re
import sys

import check_common as common
import standalone_sdc

NAME = "timing_models"
CORNERS = ("slow", "fast")
# A model may read a port more pessimistically than the layout, where one pin
# reaches registers of different clock arrival and its table keeps the worst.
OPTIMISTIC_PS = 2.0
PESSIMISTIC_PS = 10.0
# clk at the grade's period (release 1.4: 800 ps, as constraints/cte_grade.sdc)
CLOCK_PERIOD_PS = {"clk": 800.0, "pclk": 5000.0}
UNTIMED = {"clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en"}
PCLK_PORTS = r"apb_\w+(\[\d+\])?|irq|scan_in\[15\]|scan_out\[15\]"   # as in the constraints below

# Arc groups; the ports of a group share a clock and a direction.
GROUPS = [("stream inputs", "input"), ("stream outputs", "output"), ("APB inputs", "input"),
          ("APB outputs", "output"), ("scan inputs", "input"), ("scan outputs", "output")]


# -----------------------------------------------------------------------------
# Port arcs as constraints
# -----------------------------------------------------------------------------

def read_ports(netlist_path):
    text = open(netlist_path).read()
    header = re.search(r"^module cte\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise common.CheckError(f"{netlist_path}: no module cte")
    body = text[header.end():text.index("endmodule", header.end())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            ports.append((direction, width or "", name))
    if not ports:
        raise common.CheckError(f"{netlist_path}: no port declarations")
    return [name.strip() for name in header.group(1).split(",")], ports


def write_wrapper(path, order, ports):
    lines = ["module cte_model (" + ", ".join(order) + ");"]
    lines += [f"  {direction} {width} {name};".replace("  ;", ";") for direction, width, name in ports]
    lines += ["  cte u_cte (" + ", ".join(f".{name}({name})" for name in order) + ");", "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# Each port arc is timed with zero port delays and no uncertainty, so that
# setup and hold of an input and the clock-to-output delays of an output read
# straight from the slacks. Both sides carry the block's cell and net derates.
def write_arc_constraints(path, with_macros):
    lines = [f"create_clock -name clk  -period {CLOCK_PERIOD_PS['clk']:.0f}  [get_ports clk]",
             "create_clock -name pclk -period 5000 [get_ports pclk]",
             "set_case_analysis 0 [get_ports {test_mode scan_en}]",
             "set_timing_derate -early 0.95 -cell_delay",
             "set_timing_derate -late  1.05 -cell_delay",
             "set_timing_derate -early 0.95 -net_delay",
             "set_timing_derate -late  1.05 -net_delay"]
    if with_macros:
        lines += ["set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]",
                  "set_timing_derate -early 0.90 -cell_delay $sram_cells",
                  "set_timing_derate -late  1.10 -cell_delay $sram_cells"]
    lines += ["set_load 4 [all_outputs]",
              f"set untimed [get_ports {{{' '.join(sorted(UNTIMED))}}}]",
              "set pclk_ports [get_ports {apb_* irq scan_in[15] scan_out[15]}]",
              "foreach port [all_inputs] {",
              "  if {[lsearch $untimed $port] >= 0} continue",
              "  set clock [expr {[lsearch $pclk_ports $port] >= 0 ? \"pclk\" : \"clk\"}]",
              "  set_input_delay 0 -clock $clock $port",
              "}",
              "foreach port [all_outputs] {",
              "  set clock [expr {[lsearch $pclk_ports $port] >= 0 ? \"pclk\" : \"clk\"}]",
              "  set_output_delay 0 -clock $clock $port",
              "}"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Arc values
# -----------------------------------------------------------------------------

def arcs(ports):
    table = {}
    crossing = set()
    for name, (direction, setup, hold, setup_clock, _) in ports.items():
        if name in UNTIMED or name == "design":
            continue
        group = standalone_sdc.group_of(name)
        if (group, direction) not in GROUPS:
            raise common.CheckError(f"port {name} is an {direction} of group {group}")
        clock = "pclk" if re.fullmatch(PCLK_PORTS, name) else "clk"
        row = table.setdefault(group, {})
        if setup is not None and setup_clock != clock:
            # captured in the other clock domain, where no single period applies
            crossing.add(name)
            setup = None
        period = CLOCK_PERIOD_PS[clock]
        if direction == "input":
            keep(row, "setup", None if setup is None else period - setup, max)
            keep(row, "hold", None if hold is None else -hold, max)
        else:
            keep(row, "clock_to_output_max", None if setup is None else period - setup, max)
            keep(row, "clock_to_output_min", hold, min)
    return table, crossing


def keep(row, key, value, pick):
    if value is not None:
        row[key] = value if key not in row else pick(row[key], value)


ARC_NAMES = {"setup": "input setup", "hold": "input hold",
             "clock_to_output_max": "clock to output, max", "clock_to_output_min": "clock to output, min"}


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def session(arguments, corner, side, sdc):
    settings = {"FLOW_SIDE": side, "FLOW_MODEL": os.path.join(arguments.models, f"cte_{corner}.lib"),
                "FLOW_WRAPPER": os.path.join(arguments.work, "cte_model.v"),
                "FLOW_ABSTRACT": os.path.join(arguments.models, "cte.lef")}
    stem = os.path.join(arguments.work, f"{side}_{corner}")
    return arcs(standalone_sdc.run_session(arguments, "arcs", corner, sdc, stem, settings))


def check(arguments):
    for path in [arguments.netlist, arguments.def_file] + [os.path.join(arguments.models, f"cte_{corner}.lib")
                                                            for corner in CORNERS]:
        if not os.path.isfile(path):
            raise common.CheckError(f"missing {path}")
    os.makedirs(arguments.work, exist_ok=True)
    order, ports = read_ports(arguments.netlist)
    write_wrapper(os.path.join(arguments.work, "cte_model.v"), order, ports)
    layout_sdc = os.path.join(arguments.work, "arcs_layout.sdc")
    model_sdc = os.path.join(arguments.work, "arcs_model.sdc")
    write_arc_constraints(layout_sdc, True)
    write_arc_constraints(model_sdc, False)

    sdcs = {"layout": layout_sdc, "model": model_sdc}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {(corner, side): pool.submit(session, arguments, corner, side, sdcs[side])
                   for corner in CORNERS for side in sdcs}
        results = {key: future.result() for key, future in futures.items()}
    crossing = set().union(*(result[1] for result in results.values()))
    results = {key: result[0] for key, result in results.items()}

    lines = [f"models       {arguments.models}/cte_CORNER.lib",
             f"layout       {arguments.def_file} with {arguments.spef_dir}/cte_CORNER.spef",
             f"tolerance    a model may be {OPTIMISTIC_PS} ps optimistic or {PESSIMISTIC_PS} ps pessimistic "
             "on the worst arc of a group",
             "",
             "Each arc is the worst of its group in ps, timed with zero port delays, no clock",
             "uncertainty, no driving cell and a 4 fF load, and with the block's 5% cell and net",
             "derates on both sides (10% on the SRAMs in the layout). Input setup and hold count",
             "from the clock edge at the clk or pclk pin. Resets, scan_en and test_mode are left",
             "out: their exceptions do not go into a model.",
             "",
             "group            arc                    slow_model slow_layout   diff  fast_model fast_layout   diff",
             "---------------- --------------------- ----------- ----------- ------ ----------- ----------- ------"]
    failed = 0
    for group, direction in GROUPS:
        keys = ("setup", "hold") if direction == "input" else ("clock_to_output_max", "clock_to_output_min")
        for key in keys:
            cells = []
            for corner in CORNERS:
                model = results[(corner, "model")].get(group, {}).get(key)
                layout = results[(corner, "layout")].get(group, {}).get(key)
                if model is None or layout is None:
                    failed += 1
                    cells.append(f"{'-' if model is None else f'{model:.1f}':>11} "
                                 f"{'-' if layout is None else f'{layout:.1f}':>11} {'FAIL':>5}")
                    continue
                difference = model - layout
                pessimism = -difference if key == "clock_to_output_min" else difference
                bad = pessimism > PESSIMISTIC_PS or -pessimism > OPTIMISTIC_PS
                failed += bad
                cells.append(f"{model:>11.1f} {layout:>11.1f} {difference:>+5.1f}{'!' if bad else ' '}")
            lines.append(f"{group:<16} {ARC_NAMES[key]:<21} " + " ".join(cells))
    lines += ["", "A difference marked ! is outside the tolerance.",
              "Setup of ports whose worst path is captured in the other clock domain is left out: "
              + (", ".join(sorted(crossing)) if crossing else "none") + "."]
    figure = (f"{len(GROUPS) * 2 * len(CORNERS)} arcs, "
              + ("all within the tolerance of the layout" if not failed else
                 f"{failed} outside the tolerance or missing"))
    return common.finish(NAME, failed == 0, figure, arguments.report, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final/cte.v")
    parser.add_argument("--def", dest="def_file", default="build/flow/final/cte.def")
    parser.add_argument("--spef-dir", default="build/flow/handoff")
    parser.add_argument("--models", default="build/flow/handoff")
    parser.add_argument("--work", default="build/flow/handoff/work/models")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--report", default="build/flow/handoff/work/timing_models.txt")
    arguments = parser.parse_args()
    return common.run_guarded(NAME, arguments.report, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
