#!/usr/bin/env python3
# =============================================================================
# check_clock_slew.py : clock-tree slew against the SDC's clock-path limit
# =============================================================================

import argparse
import collections
import concurrent.futures
import os
import re
import shlex
import sys

import check_common as common

NAME = "clock_slew"
SLEW_SCRIPT = "flow/clock_slew.tcl"
SDC_NAME = "cte_{mode}.sdc"
MODES = ("func", "shift", "mbist")

# corner of the session, label in the report
CORNERS = (("slow", "SS"), ("fast", "FF"), ("typical", "TT"))
KINDS = ("source", "buffer_in", "buffer_out", "gate_in", "gate_out", "logic_in", "logic_out",
         "register", "macro", "data", "port_out")
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


# -----------------------------------------------------------------------------
# Limits from the constraints
# -----------------------------------------------------------------------------

def sdc_lines(path, seen=()):
    # Continued lines are joined, and files sourced from the project are
    # read in place; the sign-off helper outside it holds no limits.
    if not os.path.isfile(path):
        raise common.CheckError(f"missing constraints file {path}")
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "source" and not os.path.isabs(words[1]):
            if words[1] in seen:
                raise common.CheckError(f"{path}:{number}: {words[1]} sources itself")
            yield from sdc_lines(words[1], seen + (path,))
        else:
            yield path, number, line.strip()


def clock_limits(folder, mode):
    limits = {}
    pattern = re.compile(rf"^set_max_transition\s+-clock_path\s+({NUMBER})\s+"
                         r"\[get_clocks\s+(\{[^}]*\}|[\w*]+)\]\s*(;\s*#.*)?$")
    for path, number, line in sdc_lines(os.path.join(folder, SDC_NAME.format(mode=mode))):
        if "set_max_transition" not in line or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            raise common.CheckError(f"{path}:{number}: unparsed line '{line}'")
        for clock in match.group(2).strip("{}").split():
            if clock in limits and limits[clock] != float(match.group(1)):
                raise common.CheckError(f"{path}:{number}: a second limit for clock {clock}")
            limits[clock] = float(match.group(1))
    return limits


# -----------------------------------------------------------------------------
# Timer sessions
# -----------------------------------------------------------------------------

def run_session(arguments, step, extra_env, log_name, threads):
    environment = dict(os.environ, FLOW_OUT=arguments.work, FLOW_STEP=step, FLOW_DEF=arguments.def_file,
                       FLOW_SDC_DIR=arguments.constraints, FLOW_THREADS=str(threads), **extra_env)
    command = shlex.split(arguments.openroad) + ["-no_init", "-exit", SLEW_SCRIPT]
    return common.timer_session(command, environment, os.path.join(arguments.work, log_name), arguments.timeout)


def measure(arguments, corner, mode):
    result_path = os.path.join(arguments.work, f"slew_{corner}_{mode}.txt")
    if os.path.exists(result_path):
        os.remove(result_path)
    run_session(arguments, "measure", {"FLOW_CORNER": corner, "FLOW_MODE": mode},
                f"slew_{corner}_{mode}.log", 1)
    return read_result(result_path)


def read_result(path):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing result {path}")
    clocks = collections.OrderedDict()
    pins = collections.defaultdict(list)
    timed = collections.defaultdict(set)
    ended = False
    pin_line = re.compile(rf"^pin (\S+) (\w+) ({NUMBER}) ({NUMBER}) (\S+)$")
    with open(path) as result:
        for number, raw in enumerate(result, 1):
            line = raw.rstrip("\n")
            if ended:
                raise common.CheckError(f"{path}:{number}: text after the end mark")
            words = line.split()
            match = pin_line.match(line)
            if match:
                clock, kind, rise, fall, name = match.groups()
                if kind not in KINDS or clock not in clocks:
                    raise common.CheckError(f"{path}:{number}: unparsed line '{line}'")
                pins[clock].append((kind, float(rise), float(fall), name))
            elif len(words) == 3 and words[0] == "clock":
                clocks[words[1]] = words[2]
            elif len(words) == 3 and words[0] == "timed" and words[1] in clocks:
                timed[words[1]].add(words[2])
            elif line == "end":
                ended = True
            else:
                raise common.CheckError(f"{path}:{number}: unparsed line '{line}'")
    if not ended:
        raise common.CheckError(f"{path}: no end mark, the session stopped early")
    if not clocks:
        raise common.CheckError(f"{path}: no clocks")
    return clocks, pins, timed


# -----------------------------------------------------------------------------
# Judgement of one corner and mode
# -----------------------------------------------------------------------------

def judge(label, mode, limits, clocks, pins, timed):
    rows = []
    over = []
    for clock, source in clocks.items():
        if clock not in limits:
            raise common.CheckError(f"{label} {mode}: clock {clock} has no set_max_transition -clock_path")
        found = pins[clock]
        ends = {name for kind, _, _, name in found if kind in ("register", "macro")}
        if not ends:
            raise common.CheckError(f"{label} {mode}: no register or macro clock pin found on {clock}")
        missed = sorted(timed[clock] - ends)
        if missed:
            raise common.CheckError(f"{label} {mode}: the walk from {source} misses {len(missed)} clock pins "
                                    f"of {clock} that the timer lists, such as {missed[0]}")
        bad = [name for kind, rise, fall, name in found if kind != "source" and min(rise, fall) <= 0]
        if bad:
            raise common.CheckError(f"{label} {mode}: no slew at {len(bad)} pins of {clock}, such as {bad[0]}")

        limit = limits[clock]
        worst = collections.OrderedDict()
        for kind, rise, fall, name in found:
            slew = max(rise, fall)
            if kind not in worst or slew > worst[kind][0]:
                worst[kind] = (slew, name)
            if slew > limit:
                over.append((slew, label, mode, clock, kind, name))
        top = max(worst.values())
        rows.append((label, mode, clock, limit, len(found), len(ends), top, worst))
    return rows, over


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def routed_nets(path):
    inside = False
    routed = 0
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and "+ ROUTED" in line:
                routed += 1
    return routed


def check(arguments):
    if not os.path.isfile(arguments.def_file):
        raise common.CheckError(f"missing layout {arguments.def_file}")
    if not os.path.isfile(SLEW_SCRIPT):
        raise common.CheckError(f"missing {SLEW_SCRIPT}")
    if routed_nets(arguments.def_file) == 0:
        raise common.CheckError(f"{arguments.def_file} has no routed nets; the check reads the final layout")
    limits = {mode: clock_limits(arguments.constraints, mode) for mode in arguments.modes}
    for mode, found in limits.items():
        if not found:
            raise common.CheckError(f"mode {mode}: the constraints set no set_max_transition -clock_path")

    os.makedirs(arguments.work, exist_ok=True)
    spef = os.path.join(arguments.work, "cte.spef")
    if os.path.exists(spef):
        os.remove(spef)
    run_session(arguments, "extract", {}, "extract.log", arguments.jobs)
    if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
        raise common.CheckError(f"extraction wrote no parasitics to {spef}")

    labels = dict(CORNERS)
    jobs = [(corner, mode) for corner in arguments.corners for mode in arguments.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {job: pool.submit(measure, arguments, *job) for job in jobs}
        results = {job: future.result() for job, future in futures.items()}

    rows = []
    over = []
    for corner, mode in jobs:
        found_rows, found_over = judge(labels[corner], mode, limits[mode], *results[(corner, mode)])
        rows.extend(found_rows)
        over.extend(found_over)

    lines = [f"layout         {arguments.def_file}",
             f"constraints    {arguments.constraints}",
             "parasitics     extracted once with the kit's one set of rules, read at every corner",
             f"limits         " + ", ".join(f"{mode}: " + ", ".join(f"{clock} {limit:g} ps"
                                                                    for clock, limit in sorted(found.items()))
                                          for mode, found in limits.items()),
             "",
             "Worst slew (greater of rise and fall) over the tree of each clock:",
             "",
             f"{'corner':6} {'mode':6} {'clock':6} {'limit':>6} {'pins':>6} {'ends':>6} {'worst_ps':>9}  pin"]
    for label, mode, clock, limit, count, ends, top, _ in rows:
        lines.append(f"{label:6} {mode:6} {clock:6} {limit:6g} {count:6d} {ends:6d} {top[0]:9.1f}  {top[1]}")
    lines += ["", "Worst slew by kind of pin:", "",
              f"{'corner':6} {'mode':6} {'clock':6} {'kind':10} {'worst_ps':>9}  pin"]
    for label, mode, clock, _, _, _, _, worst in rows:
        for kind, (slew, name) in worst.items():
            lines.append(f"{label:6} {mode:6} {clock:6} {kind:10} {slew:9.1f}  {name}")
    lines += ["", f"Pins over the limit: {len(over)}"]
    for slew, label, mode, clock, kind, name in sorted(over, reverse=True):
        lines.append(f"  {slew:7.1f} {label:3} {mode:6} {clock:6} {kind:10} {name}")

    worst_row = {}
    for label, mode, clock, limit, count, ends, top, _ in rows:
        if label not in worst_row or top[0] > worst_row[label][0]:
            worst_row[label] = (top[0], mode, clock, limit)
    figure = "; ".join(f"{label} worst {slew:.1f} ps ({clock}, {mode}) of {limit:g}"
                       for label, (slew, mode, clock, limit) in worst_row.items())
    figure += f"; {len(over)} pins over" if over else "; none over"
    return common.finish(NAME, not over, figure, arguments.report, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--def", dest="def_file", default="build/flow/final/cte.def")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--corners", nargs="+", default=[corner for corner, _ in CORNERS],
                        choices=[corner for corner, _ in CORNERS])
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--work", default="build/checks/clock_slew")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--report", default="build/checks/clock_slew.txt")
    arguments = parser.parse_args()
    common.exit_with(common.run_guarded(NAME, arguments.report, lambda: check(arguments)))


if __name__ == "__main__":
    main()
