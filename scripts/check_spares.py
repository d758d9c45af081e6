#!/usr/bin/env python3
# =============================================================================
# check_spares.py : spare cell clusters of a placed or routed cte
# =============================================================================

import argparse
import collections
import math
import os
import re
import sys

import check_common as common
import floorplan_check as floorplan

NAME = "spares"
SPARE_PREFIX = "spare_"
SHARE_MIN = 0.004
SHARE_MAX = 0.007
POINT_TOLERANCE = 0.6
DRIFT_MAX = 3.0
TIE_CELL = re.compile(r"TIE(HI|LO)x\w*_ASAP7_75t_\w+$")
FILL_CELL = re.compile(r"(FILLER|DECAP)\w*_ASAP7_75t_\w+$")
SPARE_NAME = common.SPARE_NAME

# A cluster that a change has drawn on serves the reach only while it keeps
# one unused cell of each of these kinds.
SERVING_KINDS = {"sdfh", "nand2", "nor2", "inv"}


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_settings(path):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing settings {path}")
    with open(path) as source:
        text = source.read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    needed = ["core_margin", "macro_halo", "bank_master", "table_master", "spare_columns", "spare_rows", "spare_reach",
              "spare_cluster_width", "spare_tie", "spare_kinds"]
    missing = [name for name in needed if not settings.get(name)]
    if missing:
        raise common.CheckError(f"{path}: no value for {', '.join(missing)}")
    kinds = settings["spare_kinds"]
    if len(kinds) % 3:
        raise common.CheckError(f"{path}: spare_kinds is not a list of kind, master and count")
    settings["kinds"] = [(kinds[i], kinds[i + 1], int(kinds[i + 2])) for i in range(0, len(kinds), 3)]
    return settings


def read_rows(path):
    rows = []
    units = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", line)
                if not match:
                    raise common.CheckError(f"{path}: unparsed row '{line.strip()}'")
                rows.append(tuple(int(value) for value in match.groups()))
    if not rows or not units:
        raise common.CheckError(f"{path}: no rows or no units")
    return rows, units


def read_plan(path):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing spare plan {path}")
    clusters = collections.OrderedDict()
    current = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            cluster = re.match(r"^cluster (\S+)\s+grid\s+(\S+)\s+(\S+)\s+centre\s+(\S+)\s+(\S+)$", line)
            cell = re.match(r"^  (\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", line)
            if cluster:
                current = cluster.group(1)
                clusters[current] = {"grid": (float(cluster.group(2)), float(cluster.group(3))),
                                     "centre": (float(cluster.group(4)), float(cluster.group(5))),
                                     "cells": {}}
            elif cell and current:
                clusters[current]["cells"][cell.group(1)] = cell.group(2)
            else:
                raise common.CheckError(f"{path}:{number}: unparsed line '{line}'")
    if not clusters:
        raise common.CheckError(f"{path}: no clusters")
    return clusters


def read_excluded(label, path):
    if not os.path.isfile(path):
        raise common.CheckError(f"missing list of {label} {path}: run that check first")
    names = set()
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            if len(line.split()) != 1:
                raise common.CheckError(f"{path}:{number}: unparsed line '{line}'")
            names.add(line.replace("\\", ""))
    return names


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

# Nearest point where a whole cluster fits in one row, in DEF units. Rows
# are cut at every macro halo, so a free grid point is its own answer.
def nearest_row_point(rows, row_height, x, y, half_width):
    best = None
    for row_x, row_y, count, step in rows:
        row_end = row_x + count * step
        if row_end - row_x < 2 * half_width:
            continue
        point_x = min(max(x, row_x + half_width), row_end - half_width)
        point_y = min(max(y, row_y), row_y + row_height)
        distance = math.hypot(point_x - x, point_y - y)
        if best is None or distance < best[0]:
            best = (distance, point_x, point_y)
    return best


def centre(component, sizes):
    width, height = sizes[component["master"]]
    return component["x"] + width / 2, component["y"] + height / 2


# -----------------------------------------------------------------------------
# List for the hand-off
# -----------------------------------------------------------------------------

def write_list(arguments):
    placed = floorplan.read_def(arguments.def_path)
    sizes = floorplan.read_lef_sizes(arguments.platform)
    clusters = collections.defaultdict(list)
    for component in placed["components"]:
        match = SPARE_NAME.match(component["name"])
        if match:
            clusters[match.group(1)].append(component)
        elif component["name"].startswith(SPARE_PREFIX):
            raise common.CheckError(f"spare {component['name']} does not follow spare_CLUSTER_KIND_NUMBER")
    if not clusters:
        raise common.CheckError(f"no spare cells in {arguments.def_path}")
    names = {component["name"] for component in placed["components"]}
    lacking = sorted(name for name in clusters if f"tie_spare_{name}" not in names)
    if lacking:
        raise common.CheckError(f"no tie cell tie_spare_{lacking[0]} in {arguments.def_path}")
    used = common.read_used_spares(arguments.used_spares) if arguments.used_spares else set()
    unknown = sorted(used - {component["name"] for members in clusters.values() for component in members})
    if unknown:
        raise common.CheckError(f"{arguments.used_spares} names {unknown[0]}, which is no spare of {arguments.def_path}")
    with open(arguments.write_list, "w") as out:
        out.write(f"# spare cells of cte from {arguments.def_path}, written by scripts/check_spares.py --write-list\n")
        out.write("# cluster centre and lower left corner of each cell in um, tie cell of the cluster\n")
        if used:
            out.write(f"# {len(used)} cells marked used are wired by the change listed in {arguments.used_spares}\n")
        for name in sorted(clusters, key=lambda key: [int(part) for part in re.findall(r"\d+", key)]):
            members = sorted(clusters[name], key=lambda component: component["name"])
            centres = [centre(component, sizes) for component in members]
            out.write(f"cluster {name:<6} centre {sum(x for x, _ in centres) / len(centres):9.3f} "
                      f"{sum(y for _, y in centres) / len(centres):9.3f}  tie tie_spare_{name}\n")
            for component in members:
                state = "  used" if component["name"] in used else ""
                out.write(f"  {component['name']:<22} {component['master']:<22} "
                          f"{component['x']:9.3f} {component['y']:9.3f}{state}\n")
    count = sum(len(members) for members in clusters.values())
    print(f"wrote {arguments.write_list}: {count} spare cells in {len(clusters)} clusters")
    return 0


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def check(arguments):
    settings = read_settings(arguments.settings)
    plan = read_plan(arguments.plan)
    placed = floorplan.read_def(arguments.def_path)
    rows, units = read_rows(arguments.def_path)
    sizes = floorplan.read_lef_sizes(arguments.platform)
    netlist = common.read_netlist(arguments.netlist)
    directions = common.read_lef_directions(common.platform_lefs(arguments.platform))
    used = common.read_used_spares(arguments.used_spares) if arguments.used_spares else set()
    excluded = {}
    placed_labels = set()
    for option, entries in (("--excluded-placed", arguments.excluded_placed), ("--excluded", arguments.excluded)):
        for entry in entries:
            label, _, path = entry.partition("=")
            if not path or label in excluded:
                raise common.CheckError(f"{option} {entry}: expected LABEL=FILE with a label of its own")
            excluded[label] = read_excluded(label, path)
            if option == "--excluded-placed":
                placed_labels.add(label)
    if not excluded:
        raise common.CheckError("no list of excluded instances given")

    problems = []
    lines = [f"DEF          {arguments.def_path}", f"netlist      {arguments.netlist}",
             f"plan         {arguments.plan}"]
    if arguments.used_spares:
        lines.append(f"used list    {arguments.used_spares}")
    lines.append("")
    components = {component["name"]: component for component in placed["components"]}
    missing_sizes = {component["master"] for component in placed["components"]} - set(sizes)
    if missing_sizes:
        raise common.CheckError("no LEF size for " + ", ".join(sorted(missing_sizes)[:5]))

    # Grid and cluster points
    columns = int(settings["spare_columns"][0])
    grid_rows = int(settings["spare_rows"][0])
    margin = float(settings["core_margin"][0])
    halo = float(settings["macro_halo"][0])
    die = placed["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    pitch_x = (core[2] - core[0]) / columns
    pitch_y = (core[3] - core[1]) / grid_rows
    half_width = round(float(settings["spare_cluster_width"][0]) * units) // 2
    row_height = round(sizes[settings["spare_tie"][0]][1] * units)
    expected_names = [f"r{row}c{column}" for row in range(grid_rows) for column in range(columns)]
    if list(plan) != expected_names:
        problems.append(f"plan holds clusters {', '.join(list(plan)[:4])} ..., "
                        f"not the {grid_rows} x {columns} grid")
    macro_masters = {settings["bank_master"][0], settings["table_master"][0]}
    macros = [component for component in placed["components"] if component["master"] in macro_masters]
    halos = []
    for macro in macros:
        width, height = sizes[macro["master"]]
        halos.append((macro["x"] - halo, macro["y"] - halo, macro["x"] + width + halo, macro["y"] + height + halo))

    lines += ["Cluster points (um)", "-------------------",
              "cluster   grid x   grid y   free x   free y   plan x   plan y   moved"]
    moved = 0
    for index, name in enumerate(expected_names):
        if name not in plan:
            continue
        row, column = divmod(index, columns)
        grid = (core[0] + (column + 0.5) * pitch_x, core[1] + (row + 0.5) * pitch_y)
        distance, free_x, free_y = nearest_row_point(rows, row_height, grid[0] * units, grid[1] * units,
                                                     half_width)
        free = (free_x / units, free_y / units)
        planned_grid = plan[name]["grid"]
        planned = plan[name]["centre"]
        moved += 1 if distance > 0 else 0
        lines.append(f"{name:<8} {grid[0]:8.3f} {grid[1]:8.3f} {free[0]:8.3f} {free[1]:8.3f} "
                     f"{planned[0]:8.3f} {planned[1]:8.3f}   {distance / units:5.2f}")
        if math.hypot(planned_grid[0] - grid[0], planned_grid[1] - grid[1]) > 0.01:
            problems.append(f"cluster {name}: grid point {planned_grid} is not the regular {grid[0]:.3f}, "
                            f"{grid[1]:.3f}")
        if math.hypot(planned[0] - free[0], planned[1] - free[1]) > POINT_TOLERANCE:
            problems.append(f"cluster {name}: planned at {planned}, nearest free row area at "
                            f"{free[0]:.3f}, {free[1]:.3f}")
        if any(box[0] < planned[0] < box[2] and box[1] < planned[1] < box[3] for box in halos):
            problems.append(f"cluster {name}: planned inside a macro halo")

    # Contents and names
    contents = []
    for kind, master, count in settings["kinds"]:
        contents += [(f"{kind}_{number}", master) for number in range(1, count + 1)]
    planned_cells = {}
    for name, cluster in plan.items():
        expected = {f"spare_{name}_{suffix}": master for suffix, master in contents}
        if cluster["cells"] != expected:
            problems.append(f"cluster {name}: planned cells differ from spare_kinds")
        planned_cells.update({cell: (name, master) for cell, master in cluster["cells"].items()})
    spares = {name: component for name, component in components.items() if name.startswith(SPARE_PREFIX)}
    absent = sorted(set(planned_cells) - set(spares))
    unplanned = sorted(set(spares) - set(planned_cells))
    if absent:
        problems.append(f"{len(absent)} planned spares are not in the DEF, first {absent[0]}")
    if unplanned:
        problems.append(f"{len(unplanned)} instances named spare_ are not planned, first {unplanned[0]}")
    swapped = sorted(name for name in set(spares) & set(planned_cells)
                     if spares[name]["master"] != planned_cells[name][1])
    if swapped:
        problems.append(f"{len(swapped)} spares have another master than planned, first {swapped[0]}")
    for name in sorted(set(spares) & set(planned_cells)):
        if not any(name == f"spare_{planned_cells[name][0]}_{suffix}" for suffix, _ in contents):
            problems.append(f"{name} does not follow spare_CLUSTER_KIND_NUMBER")
    strangers = sorted(used - (set(spares) & set(planned_cells)))
    if strangers:
        problems.append(f"{len(strangers)} listed used spares are not spares of the placement, first {strangers[0]}")

    # Placement against the plan
    members = collections.defaultdict(list)
    kinds_left = collections.defaultdict(set)
    drawn_on = collections.Counter()
    worst_drift = (0.0, None)
    for name in sorted(set(spares) & set(planned_cells)):
        cluster = planned_cells[name][0]
        point = centre(spares[name], sizes)
        if name in used:
            drawn_on[cluster] += 1
        else:
            members[cluster].append(point)
            kinds_left[cluster].add(SPARE_NAME.match(name).group(2) if SPARE_NAME.match(name) else None)
        drift = math.hypot(point[0] - plan[cluster]["centre"][0], point[1] - plan[cluster]["centre"][1])
        worst_drift = max(worst_drift, (drift, name))
        width, height = sizes[spares[name]["master"]]
        cell_box = (spares[name]["x"], spares[name]["y"], spares[name]["x"] + width, spares[name]["y"] + height)
        if any(floorplan.overlap(cell_box, box) for box in halos):
            problems.append(f"{name} lies in a macro halo")
    if worst_drift[0] > DRIFT_MAX:
        problems.append(f"{worst_drift[1]} lies {worst_drift[0]:.2f} um from its cluster point "
                        f"(at most {DRIFT_MAX})")

    # Reach of every standard cell, from the unused spares of serving clusters
    reach = float(settings["spare_reach"][0])
    serving = {cluster: points for cluster, points in members.items()
               if points and (cluster not in drawn_on or SERVING_KINDS <= kinds_left[cluster])}
    retired = sorted(cluster for cluster in drawn_on if cluster not in serving)
    cluster_list = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points), points)
                    for points in serving.values()]
    cells = [component for component in placed["components"]
             if component["master"] not in macro_masters and not FILL_CELL.match(component["master"])
             and not (component["name"].startswith(SPARE_PREFIX) and component["name"] not in used)]
    worst = (0.0, None)
    for component in cells:
        x, y = centre(component, sizes)
        best = math.inf
        # The farthest member is never nearer than the members' mean.
        for mean_distance, points in sorted((math.hypot(mean_x - x, mean_y - y), points)
                                            for mean_x, mean_y, points in cluster_list):
            if mean_distance >= best:
                break
            best = min(best, max(math.hypot(px - x, py - y) for px, py in points))
        worst = max(worst, (best, component["name"]))
    if not cluster_list or worst[0] > reach:
        problems.append(f"{worst[1]} lies {worst[0]:.2f} um from the farthest cell of its nearest cluster "
                        f"(at most {reach:.0f})")

    # Share of the placed cells
    unused_count = len(set(spares) - used)
    share = unused_count / len(cells) if cells else 0.0
    if not SHARE_MIN <= share <= SHARE_MAX:
        problems.append(f"{unused_count} {'unused ' if used else ''}spares are {100 * share:.2f}% of "
                        f"{len(cells)} placed cells (from {100 * SHARE_MIN:.1f}% to {100 * SHARE_MAX:.1f}%)")

    # Tied inputs and open outputs
    drivers = netlist.output_pins(directions)
    loads = collections.Counter()
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if isinstance(net, str) and directions.get(master, {}).get(pin) != "OUTPUT":
                loads[net] += 1
    # A used spare is logic and keeps none of these rules, but it must be
    # wired, and every wired spare must be listed.
    untied = []
    driving = []
    idle_used = []
    unlisted = []
    for name in sorted(planned_cells):
        if name not in netlist.instances:
            problems.append(f"{name} is not in the netlist")
            continue
        master, pins = netlist.instances[name]
        own_untied = []
        own_driving = []
        for pin, direction in sorted(directions.get(master, {}).items()):
            net = pins.get(pin)
            if direction == "INPUT":
                driver = drivers.get(net) if isinstance(net, str) else None
                if driver is None or not TIE_CELL.match(netlist.instances[driver[0]][0]) \
                        or net in netlist.ports:
                    own_untied.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and net is not None:
                if not isinstance(net, str) or loads[net] or net in netlist.ports:
                    own_driving.append(f"{name}/{pin}")
        wired = bool(own_untied or own_driving)
        if name in used:
            if not wired:
                idle_used.append(name)
            continue
        untied += own_untied
        driving += own_driving
        if wired and arguments.used_spares:
            unlisted.append(name)
    if untied:
        problems.append(f"{len(untied)} spare inputs are not on a tie cell, first {untied[0]}")
    if driving:
        problems.append(f"{len(driving)} spare outputs have a load, first {driving[0]}")
    if unlisted:
        problems.append(f"{len(unlisted)} wired spares are not in the list of used spares, first {unlisted[0]}")
    if idle_used:
        problems.append(f"{len(idle_used)} listed used spares are still tied and open, first {idle_used[0]}")

    # Instances that the other checks left out. The checks of the placed
    # design ran before the change, so their lists hold every spare flop.
    spare_flops = {name for name, (_, master) in planned_cells.items() if common.flop_masters(master)}
    unused_flops = spare_flops - used
    lines += ["", "Instances left out by other checks", "----------------------------------",
              "check                 left out  spare flops  missing  extra"]
    for label, names in excluded.items():
        expected = spare_flops if label in placed_labels else unused_flops
        kind = "unused spare flops" if expected is not spare_flops and used else "spare flops"
        extra = sorted(names - expected)
        lacking = sorted(expected - names)
        lines.append(f"{label:<20} {len(names):9d} {len(expected):12d} {len(lacking):8d} {len(extra):6d}")
        if extra or lacking:
            problems.append(f"{label} left out {len(names)} instances, not the {len(expected)} {kind}"
                            + (f" (extra {extra[0]})" if extra else "") + (f" (missing {lacking[0]})" if lacking else ""))
    if used:
        lines.append(f"lists of the placed design ({', '.join(sorted(placed_labels)) or 'none'}) are held to all "
                     f"{len(spare_flops)} spare flops, the others to the {len(unused_flops)} unused ones")

    # Summary
    by_kind = collections.Counter(SPARE_NAME.match(name).group(2) for name in planned_cells
                                  if SPARE_NAME.match(name))
    lines += ["", "Totals", "------",
              f"clusters             {len(plan)} on a {grid_rows} x {columns} grid, pitch {pitch_x:.3f} x "
              f"{pitch_y:.3f} um, {moved} moved off macros",
              f"spare cells          {len(spares)} ({', '.join(f'{kind} {count}' for kind, count in by_kind.items())})",
              f"placed cells         {len(cells)} without {'unused ' if used else ''}spares, filler and decap",
              f"share                {100 * share:.3f}% (from {100 * SHARE_MIN:.1f}% to {100 * SHARE_MAX:.1f}%)",
              f"worst reach          {worst[0]:.2f} um at {worst[1]} (at most {reach:.0f})",
              f"worst drift          {worst_drift[0]:.2f} um at {worst_drift[1]} (at most {DRIFT_MAX})"]
    if arguments.used_spares:
        used_kinds = collections.Counter(SPARE_NAME.match(name).group(2) for name in used if SPARE_NAME.match(name))
        kind_text = ", ".join(f"{kind} {count}" for kind, count in sorted(used_kinds.items()))
        cluster_text = ", ".join(f"{cluster} {count}" for cluster, count in sorted(drawn_on.items())) or "none"
        lines += [f"used spares          {len(used)} ({kind_text}), {unused_count} unused",
                  f"used by cluster      {cluster_text}",
                  f"serving clusters     {len(serving)} of {len(plan)}, retired {', '.join(retired) or 'none'}"]
    lines = [f"problem: {problem}" for problem in problems] + ([""] if problems else []) + lines
    if arguments.used_spares:
        figure = (f"{len(spares)} spare cells in {len(plan)} clusters, {len(used)} used, {unused_count} unused "
                  f"({100 * share:.2f}% of {len(cells)} cells), {len(serving)} clusters serve, "
                  f"worst reach {worst[0]:.1f} um, {len(excluded)} exclusion lists, {len(problems)} problems")
    else:
        figure = (f"{len(spares)} spare cells in {len(plan)} clusters ({100 * share:.2f}% of {len(cells)} cells), "
                  f"worst reach {worst[0]:.1f} um, {len(excluded)} exclusion lists, {len(problems)} problems")
    return common.finish(NAME, not problems, figure, arguments.report, lines)


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/final/cte.def")
    parser.add_argument("--netlist", default="build/flow/final/cte.v")
    parser.add_argument("--plan", default="build/flow/place/spare_cells.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms/asap7"))
    parser.add_argument("--excluded", action="append", default=[], metavar="CHECK=FILE",
                        help="names that another check of this layout left out")
    parser.add_argument("--excluded-placed", action="append", default=[], metavar="CHECK=FILE",
                        help="names that a check of the placed design, before any change, left out")
    parser.add_argument("--used-spares", help="list of the spares that a metal change uses")
    parser.add_argument("--report", default="build/checks/spares.txt")
    parser.add_argument("--write-list", help="write the spare cells of the DEF to this file and stop")
    arguments = parser.parse_args()
    if arguments.write_list:
        return common.run_guarded(NAME, None, lambda: write_list(arguments))
    return common.run_guarded(NAME, arguments.report, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
