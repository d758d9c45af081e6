#!/usr/bin/env python3
# =============================================================================
# ir_map.py : picture of static IR drop at cell supply pins
# =============================================================================

import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib

# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

# Voltage files of the flow's and sign-off's analysis have the same columns.
def read_drops(path, net, volts):
    drops = []
    with open(path) as source:
        reader = csv.reader(source)
        header = next(reader, [])
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {path}: unexpected columns {header}")
        for row in reader:
            voltage = float(row[5])
            drops.append((float(row[3]), float(row[4]), volts - voltage if net == "VDD" else voltage))
    if not drops:
        sys.exit(f"ir_map: {path}: no pins")
    return drops


def read_die(def_path):
    with open(def_path) as layout:
        text = layout.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
    return [float(value) / units for value in corners]


def read_feeds(config_path, net):
    with open(config_path, "rb") as source:
        points = tomllib.load(source).get("power", {}).get("sources", {}).get(net)
    if not points:
        sys.exit(f"ir_map: {config_path} has no feed points of {net}")
    return [(x, y) for _, x, y in points]


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

# Blue at no drop through green and yellow to red at the top of the scale
STOPS = [(0.0, (30, 60, 200)), (0.35, (40, 180, 220)), (0.55, (60, 190, 70)),
         (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def panel(drops, die, feeds, scale_mv, bin_um):
    columns = int((die[2] - die[0]) / bin_um) + 1
    rows = int((die[3] - die[1]) / bin_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column = int((x - die[0]) / bin_um)
        row = rows - 1 - int((y - die[1]) / bin_um)
        if 0 <= column < columns and 0 <= row < rows:
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
    pixels = [[colour(value * 1000 / scale_mv) if value is not None else (235, 235, 235) for value in line]
              for line in worst]
    for x, y in feeds:
        column = int((x - die[0]) / bin_um)
        row = rows - 1 - int((y - die[1]) / bin_um)
        if 0 <= column < columns and 0 <= row < rows:
            pixels[row][column] = (0, 0, 0)
    return pixels


def scale_bar(width, height):
    return [[colour(column / max(width - 1, 1)) for column in range(width)] for _ in range(height)]


def write_png(path, pixels, zoom):
    height = len(pixels) * zoom
    width = len(pixels[0]) * zoom
    raw = bytearray()
    for line in pixels:
        row = bytearray([0])
        for red, green, blue in line:
            row += bytes([red, green, blue]) * zoom
        raw += bytes(row) * zoom

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        out.write(chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

# Each panel is NET=VOLTAGE_CSV; panels are stacked top to bottom with a gap,
# and the colour scale runs along the foot.
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--config", default="signoff/cte_base.toml")
parser.add_argument("--panel", action="append", required=True)
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--scale-mv", type=float, default=15.0)
parser.add_argument("--bin-um", type=float, default=1.0)
parser.add_argument("--zoom", type=int, default=3)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

die = read_die(arguments.def_path)
image = []
for index, entry in enumerate(arguments.panel):
    net, path = entry.split("=", 1)
    drops = read_drops(path, net, arguments.volts)
    worst = max(drops, key=lambda item: item[2])
    print(f"ir_map: {path} ({net}): worst {worst[2] * 1000:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f})")
    pixels = panel(drops, die, read_feeds(arguments.config, net), arguments.scale_mv, arguments.bin_um)
    if index:
        image += [[(255, 255, 255)] * len(pixels[0]) for _ in range(4)]
    image += pixels
image += [[(255, 255, 255)] * len(image[0]) for _ in range(4)]
image += scale_bar(len(image[0]), 4)
write_png(arguments.out, image, arguments.zoom)
