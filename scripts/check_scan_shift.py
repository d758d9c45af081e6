#!/usr/bin/env python3
# =============================================================================
# check_scan_shift.py : scan shift simulation through every chain
# =============================================================================

import argparse
import os
import re
import sys

import check_common as common

NAME = "scan_shift"
BENCH = "tb/checks/scan_shift_tb.sv"
TOP = "scan_shift_tb"
CHAINS = 16
MACRO_MODELS = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv"]
SCAN_CELL = re.compile(r"SDFHx\w*_ASAP7_75t_\w+$")

# Spare flops have their clock pin tied low and join no chain, so every scan
# flop outside a chain must carry this prefix, and no chain may hold one. A
# spare flop that a metal change uses keeps its name, so the list of used
# spares puts it back among the flops that must shift.
SPARE_PREFIX = "spare_"


def read_chains(path):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing chain list {path}")
    chains = []
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.rstrip("\n")
            header = re.match(r"^chain (\d+) (\S+) (\d+)$", line)
            member = re.match(r"^  (\S+)$", line)
            if header:
                chains.append({"index": int(header.group(1)), "clock": header.group(2),
                               "length": int(header.group(3)), "members": []})
            elif member and chains:
                chains[-1]["members"].append(member.group(1).replace("\\", ""))
            elif line.strip():
                raise common.CheckError(f"{path}:{number}: unparsed line '{line}'")
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        raise common.CheckError(f"{path}: expected chains 0 to {CHAINS - 1}")
    for chain in chains:
        if chain["length"] != len(chain["members"]) or chain["length"] == 0:
            raise common.CheckError(f"chain {chain['index']}: header length {chain['length']}, "
                                    f"{len(chain['members'])} members")
    return chains


def check(arguments):
    for path in [BENCH] + MACRO_MODELS:
        if not os.path.isfile(path):
            raise common.CheckError(f"missing {path}")
    chains = read_chains(arguments.chains)
    netlist = common.read_netlist(arguments.netlist)
    used = common.used_spares_of(netlist, arguments.used_spares)

    # Every SDFH drives QN only, so each flop of a chain inverts once.
    for chain in chains:
        inverting = 0
        for member in chain["members"]:
            if member not in netlist.instances:
                raise common.CheckError(f"chain {chain['index']}: {member} is not in the netlist")
            master = netlist.instances[member][0]
            if not SCAN_CELL.match(master):
                raise common.CheckError(f"chain {chain['index']}: {member} is a {master}, not a scan flop")
            inverting += 1
        chain["inversion"] = inverting % 2

    # Every scan flop but the spares is in a chain
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_CELL.match(master)}
    spares = sorted(name for name in scan_flops if name.startswith(SPARE_PREFIX) and name not in used)
    used_flops = sorted(scan_flops & used)
    chained = {member for chain in chains for member in chain["members"]}
    if arguments.excluded:
        os.makedirs(os.path.dirname(arguments.excluded) or ".", exist_ok=True)
        with open(arguments.excluded, "w") as out:
            out.write(f"# spare flops left out by scripts/check_scan_shift.py, {arguments.netlist}\n")
            out.writelines(name + "\n" for name in spares)
    unchained = sorted(scan_flops - chained - set(spares))
    chained_spares = sorted(chained & set(spares))
    header = [f"netlist     {arguments.netlist}", f"chain list  {arguments.chains}"]
    used_note = ""
    if arguments.used_spares:
        header.append(f"used        {len(used)} spares in {arguments.used_spares}, "
                      f"flops {', '.join(used_flops) or 'none'}")
        used_note = f", {len(used)} spares used ({len(used_flops)} flops)"

    # A used flop joins a clk chain, never the pclk one
    off_clock = sorted(member for chain in chains if chain["clock"] != "clk"
                       for member in chain["members"] if member in used)
    if unchained or chained_spares or off_clock:
        lines = header + [""]
        lines += [f"outside every chain: {name}" for name in unchained[:40]]
        lines += [f"spare in a chain: {name}" for name in chained_spares[:40]]
        lines += [f"used spare in a chain not on clk: {name}" for name in off_clock]
        figure = (f"{len(unchained)} scan flops outside every chain, {len(chained_spares)} spare flops "
                  f"in a chain, {len(spares)} spare flops left out{used_note}, no simulation")
        if off_clock:
            figure += f", {len(off_clock)} used flops in a chain not on clk"
        return common.finish(NAME, False, figure, arguments.report, lines)

    folder = arguments.work
    os.makedirs(folder, exist_ok=True)
    table = os.path.join(folder, "chains.txt")
    with open(table, "w") as out:
        for chain in chains:
            out.write(f"{chain['index']} {chain['length']} {chain['inversion']}\n")

    directions = common.read_lef_directions(common.platform_lefs(arguments.platform))
    wrappers = common.write_vt_wrappers(netlist, directions, os.path.join(folder, "vt_wrappers.v"))
    files = common.kit_cell_files(arguments.platform) + [wrappers] + MACRO_MODELS + \
        [arguments.netlist, BENCH]
    code, text, log_path = common.run_simulator(arguments.simulator, files, TOP, folder, "netlist",
                                                extra=f"{arguments.netlist_options} +chains={table}",
                                                timeout=arguments.timeout)

    results = {int(index): (int(checked), int(mismatches), int(unknown))
               for index, checked, mismatches, unknown in re.findall(
                   r"^SCAN_SHIFT_CHAIN (\d+) length \d+ inversion \d+ checked (\d+) mismatches (\d+) unknown (\d+)",
                   text, re.M)}
    summary = re.search(r"^SCAN_SHIFT_RESULT chains (\d+) failed (\d+)", text, re.M)
    misses = re.findall(r"^SCAN_SHIFT_MISS (.*)$", text, re.M)

    lines = header + [f"spares      {len(spares)} spare flops left out",
                      f"log         {log_path}, exit {code if code is not None else 'time-out'}",
                      "mode        test_mode 1, scan_en 1, clk and pclk at 10 ns, 96 pattern bits a chain",
                      "",
                      "chain clock length inversion checked mismatches unknown"]
    failed = 0
    for chain in chains:
        checked, mismatches, unknown = results.get(chain["index"], (0, -1, -1))
        good = chain["index"] in results and mismatches == 0 and unknown == 0 and checked > 0
        failed += 0 if good else 1
        lines.append(f"{chain['index']:5d} {chain['clock']:<5} {chain['length']:6d} {chain['inversion']:9d} "
                     f"{checked:7d} {mismatches:10d} {unknown:7d}")
    lines += [""] + [f"miss: {miss}" for miss in misses[:40]]
    if summary is None:
        lines.append("no result line, so the simulation did not complete")
    passed = summary is not None and code == 0 and failed == 0
    total = sum(chain["length"] for chain in chains)
    figure = (f"{CHAINS - failed} of {CHAINS} chains shift ({total} flops, {len(spares)} spare flops "
              f"left out{used_note})")
    if summary is None:
        figure += ", simulation did not complete"
    return common.finish(NAME, passed, figure, arguments.report, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("SIM_COMMAND", ""))
    parser.add_argument("--netlist-options", default=os.environ.get("SIM_NETLIST_OPTIONS", ""))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--report", required=True)
    parser.add_argument("--excluded", help="file that gets the names of the spare flops left out")
    parser.add_argument("--used-spares", help="list of the spares that a metal change uses")
    arguments = parser.parse_args()
    return common.run_guarded(NAME, arguments.report, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
