#!/usr/bin/env python3
# =============================================================================
# standalone_sdc.py : hand-off constraints with resolved port references
# =============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import check_common as common

NAME = "standalone_sdc"
SCRIPT = "flow/handoff_timing.tcl"
MODES = ("func", "shift", "mbist")
CORNERS = ("slow", "fast")
COMMON = "constraints/cte_common.sdc"
GRADE = "constraints/cte_grade.sdc"
TOLERANCE_PS = 0.05

# group, port pattern; the first pattern that matches a port wins
GROUPS = [
    ("stream inputs",  r"(encap|decap)_in_t(data|keep|last|user|valid)(\[\d+\])?|(encap|decap)_out_tready"),
    ("stream outputs", r"(encap|decap)_out_t(data|keep|last|user|valid)(\[\d+\])?|(encap|decap)_in_tready"),
    ("APB inputs",     r"apb_(paddr|psel|penable|pwrite|pwdata)(\[\d+\])?"),
    ("APB outputs",    r"apb_(prdata|pready|pslverr)(\[\d+\])?|irq"),
    ("scan inputs",    r"scan_in\[\d+\]"),
    ("scan outputs",   r"scan_out\[\d+\]"),
    ("scan enable",    r"scan_en"),
    ("resets",         r"rst_n|presetn"),
    ("test mode",      r"test_mode"),
    ("whole design",   r"design"),
]


# -----------------------------------------------------------------------------
# Timing sessions
# -----------------------------------------------------------------------------

def run_session(arguments, mode, corner, sdc, stem, side=None):
    environment = dict(os.environ, FLOW_OUT=stem, FLOW_CORNER=corner, FLOW_SIDE="layout", FLOW_DEF=arguments.def_file,
                       FLOW_SPEF=os.path.join(arguments.spef_dir, f"cte_{corner}.spef"), FLOW_SDC=sdc)
    environment.update(side or {})
    log_path = f"{stem}.log"
    for output in (f"{stem}.ports", f"{stem}.references"):
        if os.path.exists(output):
            os.remove(output)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(arguments.openroad.split() + ["-no_init", "-exit", SCRIPT], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise common.CheckError(f"timing session {mode} {corner} timed out (log {log_path})")
    text = open(log_path, errors="replace").read()
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error:", text, re.M):
        raise common.CheckError(f"timing session of {sdc} at {corner} failed (log {log_path})")
    unmatched = re.findall(r"^\[WARNING STA-0(?:35[0-9]|36[0-9]|47[0-9])\].*$", text, re.M)
    if unmatched:
        raise common.CheckError(f"{sdc} names objects that do not exist: {unmatched[0]} (log {log_path})")
    return read_ports(f"{stem}.ports")


def read_ports(path):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing port slacks {path}")
    ports = {}
    for line in open(path):
        words = line.split()
        if len(words) != 6:
            raise common.CheckError(f"{path}: unparsed line '{line.strip()}'")
        name, direction, setup, hold, setup_clock, hold_clock = words
        ports[name] = (direction, slack(setup), slack(hold), setup_clock, hold_clock)
    if not ports:
        raise common.CheckError(f"{path}: no ports")
    return ports


def slack(word):
    return None if word == "INF" else float(word)


def read_references(path):
    references = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            raise common.CheckError(f"{path}: unparsed line '{line.strip()}'")
        references[words[0]] = words[1]
        references[f"{words[0]} mean"] = float(words[2])
    if set(references) != {"clk", "pclk", "clk mean", "pclk mean"}:
        raise common.CheckError(f"{path}: references for {', '.join(sorted(references))}, not clk and pclk")
    return references


# -----------------------------------------------------------------------------
# Standalone file
# -----------------------------------------------------------------------------

def standalone_text(mode, corner, references):
    mode_path = f"constraints/cte_{mode}.sdc"
    mode_text = open(mode_path).read()
    common_text = open(COMMON).read()
    if mode_text.count(f"source {COMMON}") != 1:
        raise common.CheckError(f"{mode_path} does not source {COMMON} exactly once")

    body = strip_banner(common_text)
    body = re.sub(r" The mode file sets clk_period,\n# pclk_period, test_mode_value and tester_clocks before sourcing this "
                  r"file\.", "", body)
    body, count = re.subn(r"^source /opt/signoff/sdc\.tcl\n", "", body, flags=re.M)
    if count != 1:
        raise common.CheckError(f"{COMMON}: the sign-off SDC procedures are sourced {count} times, not once")

    def resolve(match):
        variable, clock = match.groups()
        if clock not in references or clock.endswith(" mean"):
            raise common.CheckError(f"no reference register for clock {clock}")
        return (f"# Budgets count from the mean {clock} arrival at the port registers. At the\n"
                f"# {corner} corner the register nearest that mean is the reference.\n"
                f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]\n"
                f"if {{[llength [lindex ${variable} end]] != 1}} {{ error \"reference pin of {clock} not found\" }}")

    body, count = re.subn(r"^set (\w+) \[at_mean_arrival (\w+)\]$", resolve, body, flags=re.M)
    if count != len(references) // 2:
        raise common.CheckError(f"{COMMON}: {count} port references resolved, {len(references) // 2} expected")
    if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|^\s*source\b", body, re.M):
        raise common.CheckError(f"{COMMON}: a reference to the sign-off installation is left unresolved")

    head, tail = strip_banner(mode_text).split(f"source {COMMON}\n")
    # The grade's period is written in, as the mode file reads it.
    if head.count(f"source {GRADE}\n") != 1:
        raise common.CheckError(f"{mode_path} does not source {GRADE} exactly once ahead of {COMMON}")
    head = head.replace(f"source {GRADE}\n", strip_banner(open(GRADE).read()).rstrip("\n") + "\n")
    rule = "# " + "=" * 77
    lines = [rule,
             f"# cte_{mode}_{corner}.sdc : {mode} mode of cte at the {corner} corner, standalone",
             rule,
             "",
             f"# Written by scripts/standalone_sdc.py from constraints/cte_{mode}.sdc,",
             f"# {GRADE} and {COMMON}, with the port references of the routed",
             f"# layout at the {corner} corner resolved. It needs no other file.",
             "",
             ""]
    return "\n".join(lines) + head.rstrip("\n") + "\n\n" + body.strip("\n") + "\n" + tail.rstrip("\n") + "\n"


def strip_banner(text):
    lines = text.splitlines(keepends=True)
    while lines and (lines[0].startswith("# ===") or re.match(r"# \S+\.sdc : ", lines[0])):
        lines.pop(0)
    while lines and not lines[0].strip():
        lines.pop(0)
    return "".join(lines)


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def group_of(port):
    for group, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return group
    raise common.CheckError(f"port {port} belongs to no group")


def worst_by_group(ports):
    table = {}
    for name, (_, setup, hold, _, _) in ports.items():
        group = group_of(name)
        row = table.setdefault(group, [None, None, set()])
        row[0] = worse(row[0], setup)
        row[1] = worse(row[1], hold)
        row[2].add(name)
    return table


def worse(old, new):
    if new is None:
        return old
    return new if old is None else min(old, new)


def compare(reference, candidate):
    if set(reference) != set(candidate):
        missing = sorted(set(reference) ^ set(candidate))
        raise common.CheckError(f"the two sessions time different ports: {', '.join(missing[:5])}")
    left, right = worst_by_group(reference), worst_by_group(candidate)
    rows = []
    for group, _ in GROUPS:
        if group not in left:
            continue
        differences = []
        for index in (0, 1):
            a, b = left[group][index], right[group][index]
            if (a is None) != (b is None):
                differences.append(float("inf"))
            elif a is not None:
                differences.append(abs(a - b))
        rows.append((group, left[group][0], right[group][0], left[group][1], right[group][1],
                     max(differences, default=0.0)))
    return rows


def number(value):
    return "untimed" if value is None else f"{value:.2f}"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def check(arguments):
    for path in (arguments.def_file, SCRIPT, COMMON):
        if not os.path.isfile(path):
            raise common.CheckError(f"missing {path}")
    os.makedirs(arguments.work, exist_ok=True)
    os.makedirs(arguments.out, exist_ok=True)
    cases = [(mode, corner) for mode in arguments.modes for corner in CORNERS]
    written = {case: os.path.join(arguments.out, f"cte_{case[0]}_{case[1]}.sdc") for case in cases}

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        # sign-off constraints, which also name the reference registers
        original = {case: pool.submit(run_session, arguments, *case, f"constraints/cte_{case[0]}.sdc",
                                      os.path.join(arguments.work, f"signoff_{case[0]}_{case[1]}"))
                    for case in cases}
        references = {}
        for case in cases:
            original[case] = original[case].result()
            references[case] = read_references(os.path.join(arguments.work,
                                                             f"signoff_{case[0]}_{case[1]}.references"))
            if not arguments.compare_only:
                with open(written[case], "w") as out:
                    out.write(standalone_text(*case, references[case]))
        for case in cases:
            if not os.path.isfile(written[case]):
                raise common.CheckError(f"missing {written[case]}")
            with open(written[case]) as text:
                if re.search(r"^\s*source\b|/opt/signoff", text.read(), re.M):
                    raise common.CheckError(f"{written[case]} still reads another file")
        standalone = {case: pool.submit(run_session, arguments, *case, written[case],
                                        os.path.join(arguments.work, f"standalone_{case[0]}_{case[1]}"))
                      for case in cases}
        standalone = {case: future.result() for case, future in standalone.items()}

    lines = [f"layout       {arguments.def_file}",
             f"parasitics   {arguments.spef_dir}/cte_CORNER.spef",
             f"files        {arguments.out}/cte_MODE_CORNER.sdc",
             f"tolerance    {TOLERANCE_PS} ps on the worst setup and hold slack of each port group",
             "",
             "Each mode and corner is timed twice in a session of its own: with the sign-off",
             "constraints, which place the port budgets through the sign-off installation's",
             "procedures, and with the standalone file. The reference registers below are the",
             "ones those procedures chose.",
             ""]
    failed = 0
    for case in cases:
        mode, corner = case
        lines += [f"mode {mode}, corner {corner}: clk from {references[case]['clk']} (mean arrival "
                  f"{references[case]['clk mean']:.1f} ps), pclk from {references[case]['pclk']} (mean arrival "
                  f"{references[case]['pclk mean']:.1f} ps)",
                  "",
                  "group            setup_signoff setup_standalone  hold_signoff hold_standalone  difference",
                  "---------------- ------------- ---------------- ------------- --------------- -----------"]
        for group, setup_a, setup_b, hold_a, hold_b, difference in compare(original[case], standalone[case]):
            bad = difference > TOLERANCE_PS
            failed += bad
            lines.append(f"{group:<16} {number(setup_a):>13} {number(setup_b):>16} {number(hold_a):>13} "
                         f"{number(hold_b):>15} {difference:>9.2f}{' FAIL' if bad else ''}")
        lines.append("")
    figure = (f"{len(cases)} mode and corner files, "
              + ("every port group within the tolerance" if not failed else
                 f"{failed} port group slacks outside the tolerance"))
    return common.finish(NAME, failed == 0, figure, arguments.report, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/final/cte.def")
    parser.add_argument("--spef-dir", default="build/flow/handoff")
    parser.add_argument("--out", default="build/flow/handoff/constraints")
    parser.add_argument("--work", default="build/flow/handoff/work/sdc")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--compare-only", action="store_true",
                        help="time the files already in --out instead of writing them")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--report", default="build/flow/handoff/work/standalone_sdc.txt")
    arguments = parser.parse_args()
    return common.run_guarded(NAME, arguments.report, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
