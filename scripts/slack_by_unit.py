#!/usr/bin/env python3
# =============================================================================
# slack_by_unit.py : clk endpoint slack grouped by unit
# =============================================================================

import argparse
import collections
import re
import sys

BOUNDS_PS = (0.0, 40.0, 109.0, 130.0)


def unit_of(pin):
    parts = re.sub(r"\\", "", pin).split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return "top"
    if len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--endpoints", action="append", required=True, help="LABEL=FILE from report_endpoints.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    tables = {}
    headers = {}
    for entry in arguments.endpoints:
        label, path = entry.split("=", 1)
        rows = collections.defaultdict(list)
        with open(path) as source:
            first = source.readline()
            if not first.startswith("# mode"):
                sys.exit(f"{path}: not a report of flow/report_endpoints.tcl")
            headers[label] = first[2:].strip()
            for line in source:
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"{path}: unparsed line: {line.rstrip()}")
                rows[unit_of(fields[1])].append(float(fields[0]))
        tables[label] = rows

    units = sorted({unit for rows in tables.values() for unit in rows})
    lines = []
    for label in tables:
        lines.append(f"{label}: {headers[label]}")
    lines.append("")
    head = f"{'unit':<28}" + "".join(f" {label + ' worst':>14}" + "".join(f" {'<' + format(b, '.0f'):>6}" for b in BOUNDS_PS)
                                     for label in tables)
    lines.append(head)
    lines.append("-" * len(head))
    for unit in sorted(units, key=lambda u: min(min(t[u]) if t.get(u) else 1e9 for t in tables.values())):
        text = f"{unit:<28}"
        for label, rows in tables.items():
            slacks = rows.get(unit, [])
            worst = f"{min(slacks):.1f}" if slacks else "-"
            text += f" {worst:>14}" + "".join(f" {sum(1 for s in slacks if s < b):>6}" for b in BOUNDS_PS)
        lines.append(text)
    text = f"{'all':<28}"
    for label, rows in tables.items():
        slacks = [s for values in rows.values() for s in values]
        worst = f"{min(slacks):.1f}" if slacks else "-"
        text += f" {worst:>14}" + "".join(f" {sum(1 for s in slacks if s < b):>6}" for b in BOUNDS_PS)
    lines.append(text)
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
