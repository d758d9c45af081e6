#!/usr/bin/env python3
# =============================================================================
# pin_order.py : port order along each edge from the DEF
# =============================================================================

import argparse
import re
import sys

EDGES = ("north", "south", "east", "west")


def fail(message):
    sys.exit(f"pin_order: {message}")


# -----------------------------------------------------------------------------
# DEF reader
# -----------------------------------------------------------------------------

def read_pins(path):
    units = None
    die = None
    declared = None
    statements = []
    with open(path) as def_file:
        for line in def_file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("PINS "):
                declared = int(line.split()[1])
                break
        if units is None or die is None or declared is None:
            fail(f"{path} has no UNITS, DIEAREA or PINS line")

        statement = ""
        for line in def_file:
            if line.startswith("END PINS"):
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                statements.append(statement.strip())
                statement = ""
        else:
            fail(f"{path} has no END PINS line")
        if statement.strip():
            fail(f"unfinished pin statement: {statement.strip()[:80]}")

    if len(statements) != declared:
        fail(f"PINS declares {declared} pins, {len(statements)} were read")
    return units, die, [parse_pin(text) for text in statements]


def parse_pin(text):
    name = re.match(r"- (\S+) ", text)
    if not name:
        fail(f"unparsed pin statement: {text[:80]}")
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    placement = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not (direction and placement and shapes):
        fail(f"pin {name.group(1)} lacks a direction, placement or shape")
    if placement.group(3) != "N":
        fail(f"pin {name.group(1)} has orientation {placement.group(3)}, only N is read")
    origin_x, origin_y = (int(value) for value in placement.group(1, 2))
    rectangles = [(layer, origin_x + int(x0), origin_y + int(y0), origin_x + int(x1), origin_y + int(y1))
                  for layer, x0, y0, x1, y1 in shapes]
    return {
        "name": name.group(1),
        "direction": direction.group(1).lower(),
        "use": use.group(1).lower() if use else "signal",
        "rectangles": rectangles,
    }


# -----------------------------------------------------------------------------
# Edges
# -----------------------------------------------------------------------------

def edge_of(rectangle, die):
    _, x0, y0, x1, y1 = rectangle
    die_x0, die_y0, die_x1, die_y1 = die
    touching = [edge for edge, hit in (("north", y1 == die_y1), ("south", y0 == die_y0),
                                       ("east", x1 == die_x1), ("west", x0 == die_x0)) if hit]
    return touching[0] if len(touching) == 1 else None


def order_pins(pins, die):
    rows = {edge: [] for edge in EDGES}
    rows["area"] = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            for rectangle in pin["rectangles"]:
                rows["area"].append((pin, rectangle))
            continue
        if len(pin["rectangles"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['rectangles'])} shapes, one is read")
        rectangle = pin["rectangles"][0]
        edge = edge_of(rectangle, die)
        if edge is None:
            fail(f"pin {pin['name']} does not lie on exactly one edge of the die")
        rows[edge].append((pin, rectangle))

    # North and south run west to east, east and west run south to north.
    for edge, entries in rows.items():
        if edge in ("east", "west"):
            entries.sort(key=lambda entry: (entry[1][2] + entry[1][4], entry[0]["name"]))
        else:
            entries.sort(key=lambda entry: (entry[1][1] + entry[1][3], entry[0]["name"]))
    return rows


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the port order along each edge of a DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_path)
    rows = order_pins(pins, die)

    lines = [
        f"# Generated by scripts/pin_order.py from {args.def_path}",
        f"# Die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um. North and south run west to east,",
        "# east and west south to north. Coordinates are pin centres in um.",
        "# Supply pins are straps over the whole block, listed under area.",
        "",
        f"{'edge':<6} {'index':>5}  {'port':<22} {'direction':<9} {'layer':<5} {'x_um':>9} {'y_um':>9}",
    ]
    for edge in (*EDGES, "area"):
        for index, (pin, (layer, x0, y0, x1, y1)) in enumerate(rows[edge]):
            lines.append(f"{edge:<6} {index:>5}  {pin['name']:<22} {pin['direction']:<9} {layer:<5} "
                         f"{(x0 + x1) / 2 / units:>9.3f} {(y0 + y1) / 2 / units:>9.3f}")
    with open(args.out, "w") as out_file:
        out_file.write("\n".join(lines) + "\n")

    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in (*EDGES, "area"))
    print(f"pin_order: {len(pins)} pins, {counts}")


if __name__ == "__main__":
    main()
