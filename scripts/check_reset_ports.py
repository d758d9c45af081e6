#!/usr/bin/env python3
# =============================================================================
# check_reset_ports.py : reset paths outside the sign-off timer
# =============================================================================

import argparse
import os
import shlex
import sys

import check_common as common

NAME = "reset_ports"
SCRIPT = "flow/reset_ports.tcl"
EXTRACT_SCRIPT = "flow/clock_slew.tcl"
PORTS = ("encap_in_tready", "decap_in_tready", "encap_out_tvalid", "decap_out_tvalid")
SESSIONS = (("func", "slow"), ("func", "fast"), ("shift", "slow"))
SYNCHRONIZER_FLOPS = 4

# A port must close within one grade clk period of rst_n falling at its pin,
# less the port's 360 ps output delay (Kowmung-CTE block specification,
# section 2.3), so 440 ps at 800 ps.
OUTPUT_DELAY_PS = 360.0


def session(arguments, script, log_name, extra):
    environment = dict(os.environ, FLOW_OUT=arguments.work, FLOW_DEF=arguments.def_file,
                       FLOW_SDC_DIR=arguments.constraints, FLOW_THREADS="1", **extra)
    command = shlex.split(arguments.openroad) + ["-no_init", "-exit", script]
    common.timer_session(command, environment, os.path.join(arguments.work, log_name), arguments.timeout)


def read_result(path, mode):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing result {path}")
    delays = {}
    leaving = []
    flops = paths_out = None
    ended = False
    with open(path) as result:
        for number, raw in enumerate(result, 1):
            words = raw.split()
            if ended:
                raise common.CheckError(f"{path}:{number}: text after the end mark")
            if words == ["end"]:
                ended = True
            elif len(words) == 2 and words[0] == "synchronizer_flops":
                flops = int(words[1])
            elif len(words) == 3 and words[0] == "port" and words[1] in PORTS:
                if words[2] == "none":
                    raise common.CheckError(f"{path}:{number}: no path from rst_n to {words[1]}")
                delays[words[1]] = float(words[2])
            elif len(words) == 3 and words[0] == "leaving":
                leaving.append(f"{words[1]} {words[2]}")
            elif len(words) == 2 and words[0] == "synchronizer_paths_out":
                paths_out = int(words[1])
            else:
                raise common.CheckError(f"{path}:{number}: unparsed line '{raw.rstrip()}'")
    if not ended:
        raise common.CheckError(f"{path}: no end mark, the session stopped early")
    if flops != SYNCHRONIZER_FLOPS:
        raise common.CheckError(f"{path}: {flops} synchronizer flops found, {SYNCHRONIZER_FLOPS} expected")
    if mode == "func" and set(delays) != set(PORTS):
        raise common.CheckError(f"{path}: not every port measured")
    if mode == "shift" and paths_out is None:
        raise common.CheckError(f"{path}: no count of paths leaving the synchronizers")
    return delays, leaving


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode files")
    parser.add_argument("--grade-period-ps", type=float, default=800.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    limit = arguments.grade_period_ps - OUTPUT_DELAY_PS

    def body():
        spef = os.path.join(arguments.work, "cte.spef")
        if os.path.exists(spef):
            os.remove(spef)
        session(arguments, EXTRACT_SCRIPT, "extract.log", {"FLOW_STEP": "extract"})
        if not os.path.isfile(spef):
            raise common.CheckError(f"missing parasitics {spef}")
        lines = [f"{'mode':6} {'corner':7} {'port or path':40} {'delay_ps':>9} {'limit_ps':>9}"]
        worst = 0.0
        over = 0
        leaving_all = []
        for mode, corner in SESSIONS:
            result_path = os.path.join(arguments.work, f"reset_ports_{mode}_{corner}.txt")
            if os.path.exists(result_path):
                os.remove(result_path)
            session(arguments, SCRIPT, f"{mode}_{corner}.log",
                    {"FLOW_MODE": mode, "FLOW_CORNER": corner, "FLOW_SPEF": spef})
            delays, leaving = read_result(result_path, mode)
            for port, delay in delays.items():
                worst = max(worst, delay)
                over += delay > limit
                lines.append(f"{mode:6} {corner:7} {port:40} {delay:9.1f} {limit:9.1f}")
            for path in leaving:
                lines.append(f"{mode:6} {corner:7} leaves a synchronizer: {path}")
            leaving_all += leaving
        passed = over == 0 and not leaving_all
        figure = (f"rst_n closes every handshake port within {worst:.1f} ps (limit {limit:.1f} ps), "
                  f"no timed path leaves a synchronizer in shift")
        if over:
            figure = f"{over} port paths over {limit:.1f} ps, worst {worst:.1f} ps"
        elif leaving_all:
            figure = f"{len(leaving_all)} timed paths leave a synchronizer in shift"
        return common.finish(NAME, passed, figure, arguments.report, lines)

    return common.run_guarded(NAME, arguments.report, body)


if __name__ == "__main__":
    sys.exit(main())
