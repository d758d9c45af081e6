#!/usr/bin/env python3
# =============================================================================
# worst_paths.py : table of the worst routed paths for run records
# =============================================================================

import argparse
import re
import sys


def parse_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival = re.search(r"^\s*(-?\d+\.\d+)\s+data arrival time", block, re.M)
        if not (start and end and group and slack and arrival):
            raise ValueError("unparsed path block starting " + block.splitlines()[0])
        launch = re.search(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock network delay", block, re.M)
        steps = []
        for line in block.split("data arrival time")[0].splitlines():
            step = re.match(r"^[\s\d.-]*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if step:
                steps.append((float(step.group(1)), step.group(3), step.group(4)))
        steps.sort(reverse=True)
        paths.append({
            "start": start.group(1), "end": end.group(1), "group": group.group(1).strip(),
            "slack": float(slack.group(1)), "arrival": float(arrival.group(1)),
            "launch": float(launch.group(2)) if launch else 0.0, "steps": steps[:2]})
    if not paths:
        raise ValueError("no path found")
    return sorted(paths, key=lambda path: path["slack"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="routed timing reports")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--setup-count", type=int, default=3)
    args = parser.parse_args()

    print(f"{'mode':6} {'check':5} {'slack_ps':>8} {'launch_ps':>9} {'arrival_ps':>10}  start -> end; largest steps")
    for mode in args.modes:
        for check, corner, count in (("setup", "SS", args.setup_count), ("hold", "FF", 1)):
            with open(f"{args.folder}/worst_{check}_{mode}.rpt") as report:
                paths = parse_paths(report.read())[:count]
            for path in paths:
                steps = ", ".join(f"{name} {cell} {delay:.1f}" for delay, name, cell in path["steps"])
                print(f"{mode:6} {check:5} {path['slack']:8.1f} {path['launch']:9.1f} {path['arrival']:10.1f}  "
                      f"{path['start']} -> {path['end']} ({path['group']}, {corner}); {steps}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
