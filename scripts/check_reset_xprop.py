#!/usr/bin/env python3
# =============================================================================
# check_reset_xprop.py : four-state reset simulation of RTL and netlist
# =============================================================================

import argparse
import os
import re
import sys

import check_common as common

NAME = "reset_xprop"
BENCH = "tb/checks/reset_xprop_tb.sv"
TOP = "reset_xprop_tb"
MODELS = ["tb/models/AOI22x1_ASAP7_75t_R.sv", "tb/models/ICGx1_ASAP7_75t_R.sv",
          "tb/models/fakeram7_256x256.sv",
          "tb/models/fakeram_256x64.sv"]
MACRO_MODELS = MODELS[2:]


def judge(view, code, text, log_path):
    result = re.search(r"^RESET_XPROP_RESULT samples (\d+) unknown (\d+)", text, re.M)
    ports = re.findall(r"^RESET_XPROP_PORT (\S+) unknown (\d+)", text, re.M)
    firsts = re.findall(r"^RESET_XPROP_UNKNOWN (.*)$", text, re.M)
    apb = re.search(r"^RESET_XPROP_APB (.*)$", text, re.M)
    lines = [f"{view}: log {log_path}, exit {code if code is not None else 'time-out'}"]
    if result is None:
        lines.append(f"{view}: no result line, so the run did not complete")
        return False, f"{view} did not complete", lines
    samples, unknown = int(result.group(1)), int(result.group(2))
    lines.append(f"{view}: {samples} samples, {unknown} with an unknown control output")
    if apb:
        lines.append(f"{view}: first access {apb.group(1)}")
    for port, count in ports:
        lines.append(f"  {port:<18} {count}")
    for first in firsts[:20]:
        lines.append(f"  unknown: {first}")
    passed = code == 0 and unknown == 0 and samples > 0
    return passed, f"{view} {unknown} unknown of {samples} samples", lines


def check(arguments):
    for path in [BENCH] + MODELS:
        if not os.path.isfile(path):
            raise common.CheckError(f"missing {path}")
    folder = arguments.work
    verdicts = []
    lines = [f"resets: rst_n 40 ns, presetn 4 pclk periods, both from time 0, state unknown",
             f"watched: every tready, tvalid, tlast, apb_pready, apb_pslverr and irq on both "
             f"edges of clk and pclk for 2 us after release, with one APB read of ID", ""]

    rtl = common.rtl_files(arguments.design) + MODELS + [BENCH]
    code, text, log_path = common.run_simulator(arguments.simulator, rtl, TOP, folder, "rtl",
                                                timeout=arguments.timeout)
    verdicts.append(judge("rtl", code, text, log_path))

    if arguments.netlist:
        netlist = common.read_netlist(arguments.netlist)
        directions = common.read_lef_directions(common.platform_lefs(arguments.platform))
        wrappers = common.write_vt_wrappers(netlist, directions, os.path.join(folder, "vt_wrappers.v"))
        files = common.kit_cell_files(arguments.platform) + [wrappers] + MACRO_MODELS + \
            [arguments.netlist, BENCH]
        code, text, log_path = common.run_simulator(arguments.simulator, files, TOP, folder, "netlist",
                                                    extra=arguments.netlist_options,
                                                    timeout=arguments.timeout)
        view = f"netlist {arguments.netlist}"
        verdicts.append(judge("netlist", code, text, log_path))
        lines.append(f"netlist: {arguments.netlist}")
    else:
        lines.append("netlist: not run (no --netlist given)")

    for _, _, view_lines in verdicts:
        lines += view_lines + [""]
    passed = all(verdict for verdict, _, _ in verdicts)
    figure = ", ".join(figure for _, figure, _ in verdicts)
    return common.finish(NAME, passed, figure, arguments.report, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("SIM_COMMAND", ""))
    parser.add_argument("--netlist-options", default=os.environ.get("SIM_NETLIST_OPTIONS", ""))
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--work", default="build/checks/reset_xprop")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    return common.run_guarded(NAME, arguments.report, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
