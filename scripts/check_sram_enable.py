#!/usr/bin/env python3
# =============================================================================
# check_sram_enable.py : macro enables against needed accesses, enable duty
# =============================================================================

import argparse
import json
import os
import re
import sys

import check_common as common

NAME = "sram_enable"
HARNESS = "tb/checks/sram_enable_tb.sv"
HARNESS_TOP = "sram_enable_tb"
MONITOR = "tb/checks/sram_enable_bench.sv"
MONITOR_TOP = "sram_enable_bench"
BENCH_TOP = "cte_tb"
MODELS = ["tb/models/AOI22x1_ASAP7_75t_R.sv", "tb/models/ICGx1_ASAP7_75t_R.sv",
          "tb/models/fakeram7_256x256.sv",
          "tb/models/fakeram_256x64.sv"]
PERIODS = ("idle", "traffic", "drained")

MACROS = [("u_bank0", "fakeram7_256x256"), ("u_bank1", "fakeram7_256x256"),
          ("u_bank2", "fakeram7_256x256"), ("u_bank3", "fakeram7_256x256"),
          ("u_station0", "fakeram_256x64"), ("u_station1", "fakeram_256x64"),
          ("u_station2", "fakeram_256x64"), ("u_station3", "fakeram_256x64"),
          ("u_tunnel0", "fakeram_256x64"), ("u_tunnel1", "fakeram_256x64")]
FULL_ENABLE_MW = {"fakeram7_256x256": 4.55, "fakeram_256x64": 1.36}
PORTS = ("encap_in", "encap_out", "decap_in", "decap_out")
KINDS = ("lookup", "table_read", "table_write", "line_read", "line_write", "bist")
WRITE_KINDS = ("table_write", "line_write")

# test, window start and end figures, and whether the window must be free of enables
BENCH_RUNS = [("idle", "idle_from_ns", "idle_to_ns", True),
              ("workload", "power_from_ns", "power_to_ns", False)]

RULE = """\
Rule: an enable is a needed access only as listed below. An enable is ce_in
at 1 on a rising edge of the macro's own gated clock.

  u_bank0 to u_bank3    write of a fragment line to its bank and address in
                        the cycle after the reassembly unit ends the line
                        (write_valid with write_end); read of the line that the
                        readout requests, whose data is written to a read slot
                        on the next edge and is known (the line was written).
                        Over a run every line written is read exactly once.
  u_station0 to 3       read of all four ways at the DA's set in the cycle of
                        frame_valid (first beat of an encap frame), with the
                        hit registers loaded on the next edge; one read or
                        write of the addressed way for each station table
                        command, at its index and with its entry, read data
                        taken on the next edge.
  u_tunnel0, u_tunnel1  read of both macros at the hit's tunnel index in the
                        cycle of station_valid with station_hit, with the
                        record register loaded on the next edge; one read or
                        write of both macros for each tunnel table command.
  any macro             a March access while the BIST holds the macro inputs.

Every other enable fails, as do an enable while the core reset is asserted,
an unknown ce_in or we_in, a ce_in at 1 on an edge where the macro's clock
does not rise, and a frame, line end or table command that gets no access.
The monitor starts at the first edge after rst_n is released. A window holds
the clk rising edges at times t with from <= t < to, in ns as the bench
prints them."""


# -----------------------------------------------------------------------------
# Small harness
# -----------------------------------------------------------------------------

def run_harness(arguments, rtl):
    for path in [HARNESS] + MODELS:
        if not os.path.isfile(path):
            raise common.CheckError(f"missing {path}")
    extra = " ".join(option for option in (arguments.start_options, arguments.plusargs) if option)
    code, text, log_path = common.run_simulator(arguments.simulator, rtl + MODELS + [HARNESS], HARNESS_TOP,
                                                arguments.work, "rtl", extra=extra, timeout=arguments.timeout)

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
    complete = summary is not None and len(counts) == len(MACROS) * len(PERIODS)
    if not complete:
        lines.append("the simulation did not complete all three periods")
    passed = complete and code == 0 and not misses
    idle = sum(int(row[2]) for row in counts if row[0] != "traffic")
    figure = f"{len(misses)} counts differ, {idle} idle enables" if complete else "incomplete"
    return passed, figure, lines


# -----------------------------------------------------------------------------
# Top bench runs with the monitor
# -----------------------------------------------------------------------------

PATTERNS = {
    "access":    re.compile(r"SRAM_ACCESS (\d+) (\S+) (\S+)$"),
    "unneeded":  re.compile(r"SRAM_UNNEEDED (\d+) (\S+) we (\S) (.+)$"),
    "unclocked": re.compile(r"SRAM_UNCLOCKED (\d+) (\S+)$"),
    "unknown":   re.compile(r"SRAM_UNKNOWN (\d+) (\S+) ce (\S) we (\S)$"),
    "missed":    re.compile(r"SRAM_MISSED (\d+) (\S+) (\S+)$"),
    "edges":     re.compile(r"SRAM_EDGES first_ps (\d+) period_ps (\d+) count (\d+) irregular (\d+)( unjudged_enable)?$"),
    "total":     re.compile(r"SRAM_TOTAL (\S+) lookup (\d+) table_read (\d+) table_write (\d+) line_read (\d+) "
                            r"line_write (\d+) bist (\d+) commands (\d+)$"),
    "frames":    re.compile(r"SRAM_FRAMES encap_in (\d+)$"),
    "beats":     re.compile(r"SRAM_BEATS (\d+) ([01]{4})$"),
    "end":       re.compile(r"SRAM_MONITOR_END unneeded (\d+) unclocked (\d+) unknown (\d+) missed (\d+)$"),
}
FAULTS = ("unneeded", "unclocked", "unknown", "missed")


def parse_monitor(text):
    found = {key: [] for key in PATTERNS}
    for raw in text.splitlines():
        line = raw.strip()
        if not line.startswith("SRAM_"):
            continue
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[key].append(match.groups())
                break
        else:
            raise common.CheckError(f"unparsed monitor line '{line[:80]}'")
    return found


def figure_value(text, name):
    values = re.findall(rf"^FIGURE {name} (-?\d+)\s*$", text, re.M)
    if len(values) != 1:
        raise common.CheckError(f"FIGURE {name} found {len(values)} times")
    return int(values[0])


def run_bench(arguments, rtl, bench, models, test, start_name, end_name, must_be_idle):
    files = rtl + models + bench + [MONITOR]
    extra = " ".join(option for option in (f"+test={test}", arguments.plusargs) if option)
    code, text, log_path = common.run_simulator(arguments.simulator, files, MONITOR_TOP, arguments.work,
                                                f"bench_{test}", extra=extra, timeout=arguments.timeout)
    run = {"test": test, "log": log_path, "code": code, "problems": []}
    problems = run["problems"]

    if code != 0:
        problems.append(f"simulation exit {code if code is not None else 'time-out'}")
    if re.search(r"^BENCH PASS\s*$", text, re.M) is None or "BENCH FAIL" in text:
        problems.append("the bench run did not pass")

    found = parse_monitor(text)
    for key in ("edges", "frames", "end"):
        if len(found[key]) != 1:
            raise common.CheckError(f"{test} run: monitor summary '{key}' found {len(found[key])} times")
    first_ps, period_ps, edges, irregular, unjudged = found["edges"][0]
    first_ps, period_ps, edges, irregular = int(first_ps), int(period_ps), int(edges), int(irregular)
    if edges < 2 or period_ps <= 0:
        raise common.CheckError(f"{test} run: the monitor saw {edges} clock edges")
    if irregular:
        problems.append(f"{irregular} clock intervals differ from {period_ps} ps")
    if unjudged:
        problems.append("a macro is enabled on one of the last two edges, which are not judged")

    # summary counts must agree with the lines that were read
    summary = dict(zip(FAULTS, (int(value) for value in found["end"][0])))
    for key in FAULTS:
        if summary[key] != len(found[key]):
            raise common.CheckError(f"{test} run: {summary[key]} {key} reported, {len(found[key])} lines read")
        if summary[key]:
            problems.append(f"{summary[key]} {key} enables or requests in the run")

    names = [name for name, _ in MACROS]
    totals = {}
    for row in found["total"]:
        if row[0] not in names or row[0] in totals:
            raise common.CheckError(f"{test} run: unexpected total for {row[0]}")
        totals[row[0]] = dict(zip(KINDS + ("commands",), (int(value) for value in row[1:])))
    if len(totals) != len(MACROS):
        raise common.CheckError(f"{test} run: totals for {len(totals)} of {len(MACROS)} macros")
    for time_ps, macro, kind in found["access"]:
        if macro not in names or kind not in KINDS:
            raise common.CheckError(f"{test} run: unknown access '{macro} {kind}'")
    for macro in names:
        for kind in KINDS:
            lines = sum(1 for _, name, seen in found["access"] if name == macro and seen == kind)
            if lines != totals[macro][kind]:
                raise common.CheckError(f"{test} run: {macro} {kind} total {totals[macro][kind]}, {lines} lines")

    # whole-run balances
    frames = int(found["frames"][0][0])
    for macro in names:
        count = totals[macro]
        if macro.startswith("u_bank") and count["line_read"] != count["line_write"]:
            problems.append(f"{macro}: {count['line_write']} lines written, {count['line_read']} read")
        if macro.startswith("u_station") and count["lookup"] != frames:
            problems.append(f"{macro}: {count['lookup']} lookups for {frames} encap frames")
        if not macro.startswith("u_bank") and count["table_read"] + count["table_write"] != count["commands"]:
            problems.append(f"{macro}: {count['table_read'] + count['table_write']} table accesses "
                            f"for {count['commands']} commands")

    # window
    start_ns = figure_value(text, start_name)
    end_ns = figure_value(text, end_name)
    low, high = start_ns * 1000, end_ns * 1000
    if high <= low:
        raise common.CheckError(f"{test} run: window {start_ns} to {end_ns} ns is empty")
    last_ps = first_ps + (edges - 1) * period_ps
    if low < first_ps or high > last_ps:
        raise common.CheckError(f"{test} run: window {start_ns} to {end_ns} ns is outside the monitored edges")
    cycles = sum(1 for k in range(edges) if low <= first_ps + k * period_ps < high)
    if cycles == 0:
        raise common.CheckError(f"{test} run: no clock edge in the window")

    window = {macro: {kind: 0 for kind in KINDS + ("unneeded", "unneeded_writes")} for macro in names}
    for time_ps, macro, kind in found["access"]:
        if low <= int(time_ps) < high:
            window[macro][kind] += 1
    for time_ps, macro, write, _ in found["unneeded"]:
        if low <= int(time_ps) < high:
            window[macro]["unneeded"] += 1
            window[macro]["unneeded_writes"] += write == "1"
    beats = {port: 0 for port in PORTS}
    for time_ps, mask in found["beats"]:
        if low <= int(time_ps) < high:
            for index, port in enumerate(PORTS):
                beats[port] += mask[-1 - index] == "1"
    window_faults = sum(1 for key in FAULTS if key != "unneeded" for row in found[key] if low <= int(row[0]) < high)

    rows = {}
    for macro, master in MACROS:
        count = window[macro]
        enables = sum(count[kind] for kind in KINDS) + count["unneeded"]
        writes = sum(count[kind] for kind in WRITE_KINDS) + count["unneeded_writes"]
        duty = enables / cycles
        rows[macro] = {"master": master, "enables": enables, "writes": writes, "reads": enables - writes,
                       "duty": duty, "mw": FULL_ENABLE_MW[master] * duty, "count": count}
    if must_be_idle:
        busy = sum(row["enables"] for row in rows.values()) + window_faults
        if busy:
            problems.append(f"{busy} enables or faults in the idle window")

    run.update(first_ps=first_ps, period_ps=period_ps, edges=edges, frames=frames, totals=totals,
               start_ns=start_ns, end_ns=end_ns, cycles=cycles, rows=rows, found=found,
               window_faults=window_faults, beats=beats)
    return run


def bench_lines(run):
    lines = [f"log      {run['log']}, exit {run['code'] if run['code'] is not None else 'time-out'}",
             "start    four-state, as in the bench runs of make test",
             f"clock    {run['edges']} edges monitored from {run['first_ps']} ps, period {run['period_ps']} ps",
             f"window   {run['start_ns']} ns to {run['end_ns']} ns, {run['cycles']} cycles",
             "load     " + ", ".join(f"{port} {run['beats'][port]} beats ({100 * run['beats'][port] / run['cycles']:.1f}%)"
                                    for port in PORTS),
             "",
             "Window counts:",
             "",
             "macro      master            enables  reads writes lookup table line_rd line_wr cycles   duty",
             "---------- ---------------- -------- ------ ------ ------ ----- ------- ------- ------ ------"]
    for macro, _ in MACROS:
        row = run["rows"][macro]
        count = row["count"]
        lines.append(f"{macro:<10} {row['master']:<16} {row['enables']:>8} {row['reads']:>6} {row['writes']:>6} "
                     f"{count['lookup']:>6} {count['table_read'] + count['table_write']:>5} "
                     f"{count['line_read']:>7} {count['line_write']:>7} {run['cycles']:>6} {row['duty']:>6.4f}")
    lines += ["",
              "Whole-run totals:",
              "",
              "macro      lookup table_rd table_wr commands line_rd line_wr bist",
              "---------- ------ -------- -------- -------- ------- ------- ----"]
    for macro, _ in MACROS:
        total = run["totals"][macro]
        lines.append(f"{macro:<10} {total['lookup']:>6} {total['table_read']:>8} {total['table_write']:>8} "
                     f"{total['commands']:>8} {total['line_read']:>7} {total['line_write']:>7} {total['bist']:>4}")
    lines += ["", f"encap frames accepted on encap_in: {run['frames']}"]
    for key in FAULTS:
        for row in run["found"][key][:20]:
            lines.append(f"{key} at {row[0]} ps, {row[1]} {' '.join(row[2:])}".rstrip())
        if len(run["found"][key]) > 20:
            lines.append(f"{key}: {len(run['found'][key]) - 20} more in the log")
    lines += [f"problem: {problem}" for problem in run["problems"]]
    return lines


def power_lines(run):
    lines = [f"Macro power for the IR analysis comes from the {run['test']} run's full-load window",
             f"({run['start_ns']} ns to {run['end_ns']} ns, {run['cycles']} cycles). Each macro takes its "
             "full-enable power",
             "times its duty, and macro_mw gives one value per master, the mean over its",
             "instances. The duty holds only for the load given in section 3.",
             "",
             "instance   master            duty    mW",
             "---------- ---------------- ------ ------"]
    for macro, master in MACROS:
        row = run["rows"][macro]
        lines.append(f"{macro:<10} {master:<16} {row['duty']:>6.4f} {row['mw']:>6.4f}")
    lines += ["",
              "master            instances full_mW mean_duty macro_mw",
              "---------------- ---------- ------- --------- --------"]
    means = {}
    for master in FULL_ENABLE_MW:
        rows = [run["rows"][macro] for macro, owner in MACROS if owner == master]
        duty = sum(row["duty"] for row in rows) / len(rows)
        means[master] = (duty, FULL_ENABLE_MW[master] * duty)
        lines.append(f"{master:<16} {len(rows):>10} {FULL_ENABLE_MW[master]:>7.2f} {duty:>9.4f} "
                     f"{means[master][1]:>8.4f}")
    lines += ["", "signoff/cte_base.toml lines:", ""]
    for master, (_, milliwatts) in means.items():
        lines.append(f"macro_mw.{master:<16} = {milliwatts:.4f}")
    return lines, means


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def check(arguments):
    rtl = common.rtl_files(arguments.design)
    with open(arguments.design) as source:
        bench_entry = json.load(source).get("bench", {})
    if bench_entry.get("top") != BENCH_TOP:
        raise common.CheckError(f"the design's bench top is {bench_entry.get('top')}, the monitor wraps {BENCH_TOP}")
    bench = bench_entry.get("files", [])
    models = sorted(os.path.join("tb", "models", name) for name in os.listdir(os.path.join("tb", "models"))
                    if name.endswith(".sv"))
    for path in bench + models + [MONITOR]:
        if not os.path.isfile(path):
            raise common.CheckError(f"missing {path}")

    harness_passed, harness_figure, harness = run_harness(arguments, rtl)
    runs = [run_bench(arguments, rtl, bench, models, *entry) for entry in BENCH_RUNS]
    idle, workload = runs
    power, means = power_lines(workload)

    lines = [RULE, "", "=" * 78, "1 Small harness", "=" * 78, ""]
    lines += [f"verdict  {'PASS' if harness_passed else 'FAIL'}"] + harness
    for number, run in enumerate(runs, start=2):
        verdict = "PASS" if not run["problems"] else "FAIL"
        lines += ["", "=" * 78, f"{number} Top bench, +test={run['test']}", "=" * 78, "",
                  f"verdict  {verdict}"] + bench_lines(run)
    lines += ["", "=" * 78, "4 Macro power", "=" * 78, ""] + power

    passed = harness_passed and not idle["problems"] and not workload["problems"]
    idle_enables = sum(row["enables"] for row in idle["rows"].values()) + idle["window_faults"]
    faults = sum(len(run["found"][key]) for run in runs for key in FAULTS)
    bank_duty = means["fakeram7_256x256"][0]
    small_duty = means["fakeram_256x64"][0]
    figure = (f"harness {harness_figure}; {idle_enables} enables or faults in {idle['cycles']} idle cycles; "
              f"{faults} faults in the idle and workload runs; full-load duty 256x256 {bank_duty:.4f}, "
              f"256x64 {small_duty:.4f}; macro_mw {means['fakeram7_256x256'][1]:.4f} and "
              f"{means['fakeram_256x64'][1]:.4f}")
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
