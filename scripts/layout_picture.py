# =============================================================================
# layout_picture.py : placement picture of a DEF, by unit or with marked cells
# =============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]

# With further arguments, files of cell names, the picture shows those cells
# as squares over a grey placement: the first file's red, the second's blue.
def names(path):
    return {line.strip().replace("\\", "") for line in open(path) if line.strip()}


marked = names(sys.argv[3]) if len(sys.argv) > 3 else set()
second = names(sys.argv[4]) if len(sys.argv) > 4 else set()
MARK_SIZE = 1.6
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Unit colours, by the first instance name level
UNITS = [
    ("u_encap_ingress", "#1f77b4"),
    ("u_station_lookup", "#17becf"),
    ("u_tunnel_read", "#9edae5"),
    ("u_encap_header", "#2ca02c"),
    ("u_encap_frag", "#98df8a"),
    ("u_decap_ingress", "#d62728"),
    ("u_reasm", "#ff7f0e"),
    ("u_decap_convert", "#e377c2"),
    ("u_regs", "#9467bd"),
    ("u_apb", "#8c564b"),
    ("u_mbist", "#7f7f7f"),
]
OTHER = "#bcbd22"
MACRO = "#202020"

# Cell sizes from the LEF views
sizes = {}
lef_names = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram_256x64.lef",
]
for name in lef_names:
    macro = None
    for line in open(os.path.join(platform, "lef", name)):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# Components and die from the DEF
text = open(definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text, re.M)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cte")
layers = {}
if marked or second:
    UNITS = [(prefix, "#d0d0d0") for prefix, _ in UNITS]
    OTHER = "#d0d0d0"
for index, (prefix, colour) in enumerate(UNITS + [("other", OTHER), ("macro", MACRO), ("die", "#000000"),
                                                  ("second", "#1060e0"), ("mark", "#e00000")]):
    layers[prefix] = (layout.layer(index + 1, 0), colour)

def box(x, y, width, height):
    return db.DBox(x, y, x + width, y + height)

for name, master, x, y, orient in components:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    place = box(int(x) / units, int(y) / units, width, height)
    if master.startswith("fakeram"):
        key = "macro"
    else:
        first = name.replace("\\", "").split(".")[0].split("/")[0]
        key = next((prefix for prefix, _ in UNITS if first == prefix), "other")
    top.shapes(layers[key][0]).insert(place)
    plain = name.replace("\\", "")
    for group, key in ((marked, "mark"), (second, "second")):
        if plain in group:
            centre = place.center()
            top.shapes(layers[key][0]).insert(box(centre.x - MARK_SIZE / 2, centre.y - MARK_SIZE / 2,
                                                  MARK_SIZE, MARK_SIZE))
top.shapes(layers["die"][0]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                              db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                              db.DPoint(die[0], die[1])], 0.5))

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell = top
for key, (layer_index, colour) in layers.items():
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1400, 720)
