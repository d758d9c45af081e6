#!/usr/bin/env python3
# =============================================================================
# floorplan_check.py : floorplan, pin and scan checks of a placed cte
# =============================================================================

import argparse
import glob
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.01
REGION_DENSITY_MAX = 0.70
CHANNEL_MIN = 18.0
EPSILON = 1e-3
STREAM_PORTS = ["encap_in", "decap_out", "decap_in", "encap_out"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]

# The speed grade that this layout is built for: clk period of func and mbist
# in ps (release 1.4, 1.25 GHz). Sign-off's period figure is the first
# clock's alone, so this check holds both modes to it.
GRADE_CLK_PERIOD_PS = 800.0
GRADE_MODES = ("func", "mbist")

# Spare flops have their clock pin tied low and join no chain, so the scan
# checks leave out every instance named with this prefix, and only those.
SPARE_PREFIX = "spare_"


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
                master = None
    return sizes


def read_def(path, placed_only=True):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": int(x) / units, "y": int(y) / units, "orient": orient})
        elif statement.strip():
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if placed_only or not match:
                raise ValueError("unplaced or unread component: " + statement.strip()[:80])
            components.append({"name": match.group(1), "master": match.group(2), "status": "UNPLACED",
                               "x": None, "y": None, "orient": None})

    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise ValueError("no PINS section")
    for statement in section.group(1).split(";"):
        if not statement.strip():
            continue
        name = re.search(r"-\s+(\S+)", statement).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins.append({"name": name.replace("\\", ""),
                     "layer": layer.group(1) if layer else None,
                     "x": int(place.group(1)) / units if place else None,
                     "y": int(place.group(2)) / units if place else None,
                     "use": use.group(1) if use else "SIGNAL"})

    special_layers = {}
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        for statement in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", statement)
            if match:
                layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
                special_layers.setdefault(match.group(1), set()).update(layers)
    net_layers = set()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        net_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
    return {"die": die, "components": components, "pins": pins,
            "special_layers": special_layers, "net_layers": net_layers}


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, passed, text):
        self.lines.append(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1

    def note(self, text):
        self.lines.append("     " + text)


def expected_north_order():
    order = []
    for port in STREAM_PORTS:
        order += [f"{port}_tdata[{bit}]" for bit in range(128)]
        order += [f"{port}_tkeep[{bit}]" for bit in range(16)]
        order += [f"{port}_tlast"]
        order += [f"{port}_tuser[{bit}]" for bit in range(16)]
        order += [f"{port}_tvalid", f"{port}_tready"]
    return order


def south_ports():
    ports = ["clk", "rst_n", "test_mode", "scan_en", "pclk", "presetn",
             "apb_psel", "apb_penable", "apb_pwrite", "apb_pready", "apb_pslverr", "irq"]
    ports += [f"scan_in[{bit}]" for bit in range(16)] + [f"scan_out[{bit}]" for bit in range(16)]
    ports += [f"apb_paddr[{bit}]" for bit in range(12)]
    ports += [f"apb_pwdata[{bit}]" for bit in range(32)] + [f"apb_prdata[{bit}]" for bit in range(32)]
    return ports


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area_in(box, region):
    width = min(box[2], region[2]) - max(box[0], region[0])
    height = min(box[3], region[3]) - max(box[1], region[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--excluded", help="file that gets the names of the spare flops left out")
    parser.add_argument("--timing", required=True, help="folder of the placed timing summaries timing_MODE.txt")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.platform)
    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan_def, placed_only=False)
    report = Report()

    margin = float(settings["core_margin"])
    die = placed["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo = float(settings["macro_halo"])
    channel = CHANNEL_MIN
    tap = settings["tap_master"]
    macro_masters = {settings["bank_master"], settings["table_master"]}

    missing = {c["master"] for c in placed["components"] + floorplan["components"]} - set(sizes)
    if missing:
        raise ValueError("no LEF size for " + ", ".join(sorted(missing)))

    def box(component):
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    # Utilization of the scan netlist
    cells = [c for c in floorplan["components"] if c["master"] not in macro_masters and c["master"] != tap]
    macros = [c for c in floorplan["components"] if c["master"] in macro_masters]
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros)
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["utilization"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization of the scan netlist {100 * utilization:.2f}% "
                 f"(target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f})")
    placed_cells = [c for c in placed["components"] if c["master"] not in macro_masters]
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed_cells)
    report.note(f"placed utilization with taps and repair {100 * (placed_area + macro_area) / core_area:.2f}%, "
                f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")

    # Macros
    macros = [c for c in placed["components"] if c["master"] in macro_masters]
    report.check(len(macros) == 10, f"{len(macros)} macros of the two masters")
    for macro in macros:
        report.check(macro["orient"] in ("N", "FN"),
                     f"{macro['name']} orientation {macro['orient']} is R0 or MY")
        inside = all((box(macro)[0] >= core[0] - 1e-6, box(macro)[1] >= core[1] - 1e-6,
                      box(macro)[2] <= core[2] + 1e-6, box(macro)[3] <= core[3] + 1e-6))
        report.check(inside, f"{macro['name']} lies inside the core")
    overlapping = [(first["name"], second["name"]) for index, first in enumerate(macros)
                   for second in macros[index + 1:] if overlap(box(first), box(second))]
    report.check(not overlapping, f"{len(overlapping)} overlapping macro pairs"
                 + (f", first {overlapping[0]}" if overlapping else ""))

    # Channels beside each macro, eastward: zero, or wide enough for tapped rows
    for macro in macros:
        west_box = box(macro)
        neighbours = [(box(other)[0] - west_box[2], other) for other in macros
                      if other is not macro and box(other)[0] >= west_box[2] - 1e-6
                      and box(other)[1] < west_box[3] and west_box[1] < box(other)[3]]
        if not neighbours:
            gap = core[2] - west_box[2]
            report.check(gap < EPSILON or gap >= channel - EPSILON,
                         f"{macro['name']} to the east core edge: {gap:.2f} um")
            continue
        gap, other = min(neighbours, key=lambda item: item[0])
        facing = macro["orient"] == "FN" and other["orient"] == "N"
        if facing:
            report.check(gap >= channel - EPSILON, f"pin channel {macro['name']} | {other['name']}: {gap:.2f} um "
                                         f"(at least {channel:.0f})")
        else:
            report.check(gap < EPSILON or gap >= channel - EPSILON,
                         f"channel {macro['name']} | {other['name']}: {gap:.2f} um (0 or at least {channel:.0f})")
    for macro in macros:
        gap = box(macro)[0] - core[0]
        if not any(box(other)[2] <= box(macro)[0] + 1e-6 and box(other)[1] < box(macro)[3]
                   and box(macro)[1] < box(other)[3] for other in macros if other is not macro):
            report.check(gap < EPSILON or gap >= channel - EPSILON, f"{macro['name']} to the west core edge: {gap:.2f} um")

    # Stacked macros, northward: the pins at a macro's foot need wiring room
    for macro in macros:
        lower = box(macro)
        above = [(box(other)[1] - lower[3], other) for other in macros
                 if other is not macro and box(other)[1] >= lower[3] - 1e-6
                 and box(other)[0] < lower[2] and lower[0] < box(other)[2]]
        if above:
            gap, other = min(above, key=lambda item: item[0])
            report.check(gap >= halo - EPSILON, f"row gap {macro['name']} / {other['name']}: {gap:.2f} um "
                                                f"(at least {halo:.0f})")

    # Keep-outs
    intruders = [c["name"] for c in placed_cells for macro in macros
                 if overlap(box(c), (box(macro)[0] - halo, box(macro)[1] - halo,
                                     box(macro)[2] + halo, box(macro)[3] + halo))]
    report.check(not intruders, f"{len(intruders)} cells inside the {halo:.0f} um macro halos"
                 + (f", first {intruders[0]}" if intruders else ""))
    outside = [c["name"] for c in placed_cells
               if not (core[0] - 1e-6 <= box(c)[0] and box(c)[2] <= core[2] + 1e-6
                       and core[1] - 1e-6 <= box(c)[1] and box(c)[3] <= core[3] + 1e-6)]
    report.check(not outside, f"{len(outside)} cells outside the core")

    # Pins
    pins = {pin["name"]: pin for pin in placed["pins"] if pin["use"] == "SIGNAL"}
    pin_layers = settings["pin_layers"].split()
    north = expected_north_order()
    report.check(len(north) == 652, f"{len(north)} stream pins expected on the north edge")
    unplaced = [name for name in north + south_ports() if name not in pins or pins[name]["x"] is None]
    report.check(not unplaced, f"{len(unplaced)} edge pins missing or unplaced"
                 + (f", first {unplaced[0]}" if unplaced else ""))
    if not unplaced:
        tolerance = 0.5
        report.check(all(abs(pins[name]["y"] - die[3]) < tolerance for name in north),
                     "stream pins on the north edge")
        report.check(all(abs(pins[name]["y"] - die[1]) < tolerance for name in south_ports()),
                     "APB, interrupt, clock, reset and test pins on the south edge")
        xs = [pins[name]["x"] for name in north]
        report.check(all(a < b for a, b in zip(xs, xs[1:])),
                     "north pins west to east in the order encap_in, decap_out, decap_in, encap_out, bits ascending")
        report.check(all(pins[name]["layer"] in pin_layers for name in north + south_ports()),
                     f"edge pins on {' and '.join(pin_layers)}")
    extra = sorted(set(pins) - set(north) - set(south_ports()))
    report.check(not extra, f"{len(extra)} ports outside the pin plan" + (f", first {extra[0]}" if extra else ""))

    # Routing layers
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    report.check(signal_top in SIGNAL_LAYERS and clock_top in SIGNAL_LAYERS,
                 f"signal and clock routing end at {signal_top} and {clock_top}, within M1 to M7")
    report.check(settings["power_layers"].split() == POWER_LAYERS, "M8 and M9 are the power layers")
    report.check(not (placed["net_layers"] & set(POWER_LAYERS)), "no signal wire on M8 or M9")
    supply = placed["special_layers"]
    report.check(set(supply) == {"VDD", "VSS"}, f"special nets {sorted(supply)} are VDD and VSS")
    for net in ("VDD", "VSS"):
        layers = supply.get(net, set())
        report.check({"M1", "M2", "M5", "M6", "M7", "M8", "M9"} <= layers,
                     f"{net} grid on {' '.join(sorted(layers))}")

    # Region densities
    west = [m for m in macros if m["master"] == settings["table_master"]]
    banks = [m for m in macros if m["master"] == settings["bank_master"]]
    if west and banks:
        west_edge = max(box(m)[2] for m in west)
        west_top = max(box(m)[3] for m in west)
        bank_right = max(box(m)[2] for m in banks)
        bank_top = max(box(m)[3] for m in banks)
        regions = {
            "west column": (core[0], core[1], west_edge, west_top),
            "north-west corner": (core[0], west_top, west_edge, core[3]),
            "south row": (west_edge, core[1], bank_right, bank_top),
            "north band": (west_edge, bank_top, bank_right, core[3]),
            "east": (bank_right, core[1], core[2], core[3]),
        }
        for name, region in regions.items():
            free = area_in(region, region) - sum(area_in((box(m)[0] - halo, box(m)[1] - halo,
                                                          box(m)[2] + halo, box(m)[3] + halo), region)
                                                 for m in macros)
            used = sum(area_in(box(c), region) for c in placed_cells)
            density = used / free if free > 0 else 0.0
            report.check(density <= REGION_DENSITY_MAX,
                         f"region {name}: placed density {100 * density:.1f}% of {free:.0f} um2")

    # Scan
    flops = [c for c in placed["components"] if c["master"].startswith(("DFF", "SDF"))]
    spares = sorted(c["name"] for c in flops if c["name"].startswith(SPARE_PREFIX))
    flops = [c for c in flops if not c["name"].startswith(SPARE_PREFIX)]
    report.note(f"{len(spares)} spare flops left out of the scan checks")
    if args.excluded:
        os.makedirs(os.path.dirname(args.excluded) or ".", exist_ok=True)
        with open(args.excluded, "w") as file:
            file.write(f"# spare flops left out by scripts/floorplan_check.py, {args.placed}\n")
            file.writelines(name + "\n" for name in spares)
    plain = [c["name"] for c in flops if c["master"].startswith(("DFFHQN", "DFFHQx", "DFFL"))]
    scan = {c["name"].replace("\\", "") for c in flops if c["master"].startswith("SDFH")}
    synchronizers = [c for c in flops if c["master"].startswith("DFFASRHQN")]
    report.check(not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops, "
                                     f"{len(synchronizers)} reset synchronizer flops")
    chains = {}
    members = []
    current = None
    for line in open(args.chains):
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
            chains[current] = {"clock": words[2], "length": int(words[3]), "members": []}
        elif words:
            chains[current]["members"].append(words[0].replace("\\", ""))
            members.append(words[0].replace("\\", ""))
    report.check(sorted(chains) == list(range(int(settings["scan_chains"]))),
                 f"{len(chains)} scan chains")
    report.check(all(chain["length"] == len(chain["members"]) > 0 for chain in chains.values()),
                 "every chain is listed in full and is not empty")
    pclk_chain = int(settings["pclk_chain"])
    report.check(all(chain["clock"] == ("pclk" if index == pclk_chain else "clk")
                     for index, chain in chains.items()),
                 f"chain {pclk_chain} holds the pclk flops and the others the clk flops")
    report.check(len(members) == len(set(members)) and set(members) == scan,
                 f"each of the {len(scan)} scan flops is in exactly one chain")
    chained_spares = [name for name in members if name.startswith(SPARE_PREFIX)]
    report.check(not chained_spares, f"{len(chained_spares)} spare flops in a chain"
                 + (f", first {chained_spares[0]}" if chained_spares else ""))

    # Speed grade: the settings and the clk period that each mode's SDC gave
    report.check(abs(float(settings.get("clk_period_ps", "nan")) - GRADE_CLK_PERIOD_PS) < 0.05,
                 f"flow settings clk_period_ps {settings.get('clk_period_ps')} is the grade's "
                 f"{GRADE_CLK_PERIOD_PS:.0f} ps")
    for mode in GRADE_MODES:
        path = os.path.join(args.timing, f"timing_{mode}.txt")
        found = None
        if os.path.exists(path):
            found = re.search(r"\bclk_period_ps (\S+)", open(path).read())
        period = float(found.group(1)) if found else None
        report.check(period is not None and abs(period - GRADE_CLK_PERIOD_PS) < 0.05,
                     f"clk period in mode {mode} is {GRADE_CLK_PERIOD_PS:.0f} ps "
                     f"({'no figure in ' + path if period is None else f'{period:.1f} ps'})")

    # Output
    text = "\n".join(report.lines) + f"\n{report.failures} failed\n"
    with open(args.report, "w") as file:
        file.write(text)
    print(text, end="")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"floorplan check could not run: {error}")
        sys.exit(2)
