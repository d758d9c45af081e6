#!/usr/bin/env python3
# =============================================================================
# check_abstract.py : abstract LEF against the routed DEF and the GDS
# =============================================================================

import argparse
import collections
import re
import sys

import check_common as common

NAME = "abstract"
PIN_LAYERS = {"north": ("M5", "M7"), "south": ("M5", "M7")}
SUPPLY_LAYER = "M9"
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]

# GDS numbers of the kit's layer map: drawing, pin and label datatypes
GDS_LAYERS = {f"M{index}": number for index, number in
              zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
GDS_PIN, GDS_LABEL = 251, 2


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(path):
    macro = {"pins": {}, "obs": collections.defaultdict(list)}
    pin = None
    layer = None
    in_obs = False
    for raw in open(path):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "shapes": []}
        elif key == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif key == "USE" and pin:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(round(float(value), 4) for value in words[1:5])
            if in_obs:
                macro["obs"][layer].append(box)
            elif pin:
                pin["shapes"].append((layer, box))
            else:
                raise common.CheckError(f"{path}: RECT outside a pin or OBS")
        elif key == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
            macro["pins"][pin["name"]] = pin
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key in ("POLYGON", "VIA"):
            raise common.CheckError(f"{path}: {key} shapes are not read by this check")
    if "size" not in macro or not macro["pins"]:
        raise common.CheckError(f"{path}: no SIZE or no pins")
    return macro


ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y),
          "FS": lambda x, y: (x, -y)}


def read_def(path):
    layout = {"pins": {}, "layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout["die"] = die
    section = text[text.index("\nPINS "):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block).group(1)
        use = re.search(r"\+ USE (\w+)", block).group(1)
        placement = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not placement:
            raise common.CheckError(f"{path}: pin {name} is not placed")
        x0, y0, orient = float(placement.group(1)), float(placement.group(2)), placement.group(3)
        if orient not in ORIENT:
            raise common.CheckError(f"{path}: pin {name} has orientation {orient}")
        shapes = []
        for layer, ax, ay, bx, by in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            corners = [ORIENT[orient](float(ax), float(ay)), ORIENT[orient](float(bx), float(by))]
            xs = sorted(x0 + corner[0] for corner in corners)
            ys = sorted(y0 + corner[1] for corner in corners)
            shapes.append((layer, tuple(round(value / units, 4) for value in (xs[0], ys[0], xs[1], ys[1]))))
        layout["pins"][name] = {"direction": direction, "use": use, "shapes": shapes}
    for section_name in ("SPECIALNETS", "NETS"):
        start = text.index(f"\n{section_name} ")
        body = text[start:text.index(f"END {section_name}", start)]
        layout["layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d)\b", body))
    return layout


def read_gds(path):
    import klayout.db as gds
    layout = gds.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "cte":
        raise common.CheckError(f"{path}: top cells {[cell.name for cell in tops]}, one named cte expected")
    top = tops[0]
    scale = layout.dbu
    box = top.bbox()
    found = {"bbox": (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale),
             "pins": collections.defaultdict(list), "labels": collections.defaultdict(list)}
    for layer, number in GDS_LAYERS.items():
        for datatype, kind in ((GDS_PIN, "pins"), (GDS_LABEL, "labels")):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if kind == "pins" and shape.is_box():
                    item = shape.box
                    found["pins"][layer].append(tuple(round(value * scale, 4) for value in
                                                      (item.left, item.bottom, item.right, item.top)))
                elif kind == "labels" and shape.is_text():
                    point = shape.text.trans.disp
                    found["labels"][shape.text.string].append((layer, point.x * scale, point.y * scale))
    return found


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def inside(point, box, slack=0.0005):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def edge_of(box, width, height):
    if abs(box[3] - height) < 1e-3:
        return "north"
    if abs(box[1]) < 1e-3:
        return "south"
    if abs(box[0]) < 1e-3:
        return "west"
    if abs(box[2] - width) < 1e-3:
        return "east"
    return "inside"


def check(arguments):
    lef = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    gds = read_gds(arguments.gds)
    problems = []
    lines = []

    # size
    die = layout["die"]
    width, height = lef["size"]
    if die[0] != 0 or die[1] != 0:
        problems.append(f"DEF die starts at ({die[0]}, {die[1]}), not at the origin")
    if (round(die[2] - die[0], 4), round(die[3] - die[1], 4)) != (width, height):
        problems.append(f"LEF size {width} x {height}, DEF die {die[2] - die[0]} x {die[3] - die[1]}")
    if tuple(round(value, 4) for value in gds["bbox"]) != (0, 0, width, height):
        problems.append(f"GDS extent {gds['bbox']}, LEF size {width} x {height}")
    lines.append(f"size         LEF {width} x {height} um, DEF die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                 f"GDS extent {gds['bbox'][2]:.3f} x {gds['bbox'][3]:.3f} um")

    # pins against the DEF
    if set(lef["pins"]) != set(layout["pins"]):
        extra = sorted(set(lef["pins"]) ^ set(layout["pins"]))
        problems.append(f"pins in only one of LEF and DEF: {', '.join(extra[:8])}")
    edges = collections.Counter()
    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        pin, placed = lef["pins"][name], layout["pins"][name]
        if pin.get("direction") != placed["direction"] or pin.get("use") != placed["use"]:
            problems.append(f"pin {name}: LEF {pin.get('direction')} {pin.get('use')}, "
                            f"DEF {placed['direction']} {placed['use']}")
        if sorted(pin["shapes"]) != sorted(placed["shapes"]):
            problems.append(f"pin {name}: LEF shapes {sorted(pin['shapes'])[:2]}, DEF {sorted(placed['shapes'])[:2]}")
        if placed["use"] == "SIGNAL":
            for layer, box in pin["shapes"]:
                edge = edge_of(box, width, height)
                edges[(edge, layer)] += 1
                if layer not in PIN_LAYERS.get(edge, ()):
                    problems.append(f"pin {name} on {layer} at the {edge} edge")
        else:
            for layer, box in pin["shapes"]:
                if layer != SUPPLY_LAYER:
                    problems.append(f"supply pin {name} on {layer}, not {SUPPLY_LAYER}")

    # pins against the GDS: a pin shape of the same box and layer, and a label
    # with the pin's name inside it
    for name, pin in sorted(lef["pins"].items()):
        for layer, box in pin["shapes"]:
            if box not in gds["pins"].get(layer, []):
                problems.append(f"pin {name}: no {layer} pin shape at {box} in the GDS")
        labels = gds["labels"].get(name, [])
        if not any(layer == shape_layer and inside((x, y), box)
                   for shape_layer, x, y in labels for layer, box in pin["shapes"]):
            problems.append(f"pin {name}: no label in one of its shapes in the GDS")
    gds_shapes = sum(len(boxes) for boxes in gds["pins"].values())
    lef_shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    if gds_shapes != lef_shapes:
        problems.append(f"{gds_shapes} pin shapes in the GDS, {lef_shapes} in the LEF")

    lines.append("pins         " + ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(edges.items()))
                 + f"; supplies " + ", ".join(f"{name} {len(pin['shapes'])} {SUPPLY_LAYER} straps"
                                               for name, pin in sorted(lef["pins"].items()) if pin.get("use") != "SIGNAL"))
    lines.append(f"GDS pins     {gds_shapes} pin shapes on datatype {GDS_PIN}, "
                 f"{sum(len(texts) for texts in gds['labels'].values())} labels on datatype {GDS_LABEL}")

    # obstructions: every metal the layout uses is closed over the whole die
    whole = (0.0, 0.0, width, height)
    used = sorted(layout["layers"] | {layer for pin in layout["pins"].values() for layer, _ in pin["shapes"]},
                  key=ROUTING_LAYERS.index)
    for layer in used:
        if whole not in lef["obs"].get(layer, []):
            problems.append(f"layer {layer} is used in the layout but not obstructed over the die in the LEF")
    closed = [layer for layer in ROUTING_LAYERS if whole in lef["obs"].get(layer, [])]
    lines.append(f"obstruction  layers used in the DEF: {' '.join(used)}; closed over the die in the LEF: "
                 f"{' '.join(closed)}")

    lines += [""] + [f"problem: {problem}" for problem in problems[:50]]
    if len(problems) > 50:
        lines.append(f"{len(problems) - 50} more problems")
    figure = (f"{len(lef['pins'])} pins, size and obstructions agree with the DEF and GDS" if not problems
              else f"{len(problems)} problem{'' if len(problems) == 1 else 's'}")
    return common.finish(NAME, not problems, figure, arguments.report, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="build/flow/handoff/cte.lef")
    parser.add_argument("--def", dest="def_file", default="build/flow/final/cte.def")
    parser.add_argument("--gds", default="build/flow/handoff/cte.gds")
    parser.add_argument("--report", default="build/flow/handoff/work/abstract.txt")
    arguments = parser.parse_args()
    return common.run_guarded(NAME, arguments.report, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
