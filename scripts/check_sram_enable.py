#!/usr/bin/env python3
# =============================================================================
# check_sram_enable.py : macro enables against requested accesses
# =============================================================================

import argparse
import os
import re
import sys

import check_common as common

NAME = "sram_enable"
BENCH = "tb/checks/sram_enable_tb.sv"
TOP = "sram_enable_tb"
MODELS = ["tb/models/AOI22x1_ASAP7_75t_R.sv", "tb/models/ICGx1_ASAP7_75t_R.sv",
          "tb/models/fakeram7_256x256.sv",
          "tb/models/fakeram_256x64.sv"]
MACROS = 10
PERIODS = ("idle", "traffic", "drained")


def check(arguments):
    for path in [BENCH] + MODELS:
        if not os.path.isfile(path):
            raise common.CheckError(f"missing {path}")
    files = common.rtl_files(arguments.design) + MODELS + [BENCH]
    extra = " ".join(option for option in (arguments.start_options, arguments.plusargs) if option)
    code, text, log_path = common.run_simulator(arguments.simulator, files, TOP, arguments.work, "rtl",
                                                extra=extra, timeout=arguments.timeout)

    counts = re.findall(r"^SRAM_ENABLE_COUNT (\S+) (\S+) enables (\d+) writes (\d+) reads (-?\d+) unknown (\d+) "
                        r"expected_writes (\d+) expected_reads (\d+)", text, re.M)
    summary = re.search(r"^SRAM_ENABLE_RESULT failures (\d+)", text, re.M)
    misses = re.findall(r"^SRAM_ENABLE_MISS (.*)$", text, re.M)
    counters = re.findall(r"^SRAM_ENABLE_COUNTER (\d+) (\d+)", text, re.M)

    lines = [f"log      {log_path}, exit {code if code is not None else 'time-out'}",
             f"start    {arguments.start_options or 'unknown (four-state)'}",
             "",
             "period   macro      enables writes reads unknown expected_writes expected_reads"]
    for period, macro, enables, writes, reads, unknown, expected_writes, expected_reads in counts:
        lines.append(f"{period:<8} {macro:<10} {enables:>7} {writes:>6} {reads:>5} {unknown:>7} "
                     f"{expected_writes:>15} {expected_reads:>14}")
    lines.append("")
    lines += [f"miss: {miss}" for miss in misses]
    lines += [f"counter {index:>2} {value}" for index, value in counters]
    complete = summary is not None and len(counts) == MACROS * len(PERIODS)
    if not complete:
        lines.append("the simulation did not complete all three periods")
    passed = complete and code == 0 and not misses
    idle = sum(int(row[2]) for row in counts if row[0] != "traffic")
    traffic = sum(int(row[2]) for row in counts if row[0] == "traffic")
    figure = (f"{len(misses)} macro counts differ, {idle} enables in idle, "
              f"{traffic} enables in traffic" if complete else "simulation did not complete")
    return common.finish(NAME, passed, figure, arguments.report, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("SIM_COMMAND", ""))
    parser.add_argument("--start-options", default=os.environ.get("SIM_ZERO_START_OPTIONS", ""))
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/sram_enable")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    return common.run_guarded(NAME, arguments.report, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
