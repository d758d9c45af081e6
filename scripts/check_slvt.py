#!/usr/bin/env python3
# =============================================================================
# check_slvt.py : SLVT share of the standard cells
# =============================================================================

import argparse
import collections
import os
import re
import sys

import check_common as common

NAME = "slvt_share"
LIMIT = 0.32

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)$")

# Tap, filler and decap cells carry no logic, so they count in neither share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(path):
    masters = []
    inside = False
    with open(path) as source:
        for raw in source:
            line = raw.strip()
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return masters
            if inside and line.startswith("- "):
                words = line.split()
                if len(words) < 3:
                    raise common.CheckError(f"{path}: unparsed component line '{line}'")
                masters.append(words[2])
    raise common.CheckError(f"{path}: no complete COMPONENTS section")


def check(arguments):
    path = arguments.input
    if not os.path.isfile(path):
        raise common.CheckError(f"missing input {path}")
    if path.endswith(".def"):
        masters = masters_from_def(path)
    else:
        masters = [master for master, _ in common.read_netlist(path).instances.values()]
    if not masters:
        raise common.CheckError(f"{path}: no cells")

    by_vt = collections.Counter()
    physical = collections.Counter()
    others = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL.match(master):
            physical[match.group(1)] += 1
        else:
            by_vt[match.group(1)] += 1

    unknown = [master for master in others if not master.startswith("fakeram")]
    if unknown:
        raise common.CheckError(f"cells of no known threshold: {', '.join(sorted(unknown)[:8])}")
    cells = sum(by_vt.values())
    if cells == 0:
        raise common.CheckError("no standard logic cells")
    share = by_vt["SL"] / cells
    with_physical = (by_vt["SL"] + physical["SL"]) / (cells + sum(physical.values()))

    lines = [f"input                      {path}",
             f"standard logic cells       {cells}",
             f"  SLVT (_SL)               {by_vt['SL']}",
             f"  LVT (_L)                 {by_vt['L']}",
             f"  RVT (_R)                 {by_vt['R']}",
             f"tap, filler, decap cells   {sum(physical.values())} (not counted)",
             f"macros                     {sum(others.values())} (not counted)",
             f"SLVT share                 {100 * share:.2f}% (limit at most {100 * LIMIT:.0f}%)",
             f"SLVT share with tap cells  {100 * with_physical:.2f}% (for reference)"]
    figure = f"{100 * share:.2f}% of {cells} standard cells are SLVT (limit at most {100 * LIMIT:.0f}%)"
    return common.finish(NAME, share <= LIMIT, figure, arguments.report, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="netlist (.v) or DEF (.def)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    return common.run_guarded(NAME, arguments.report, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
