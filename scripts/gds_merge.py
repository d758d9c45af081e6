# =============================================================================
# gds_merge.py : GDS of the routed DEF with the kit's cell layouts
# =============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--abstract", default="fakeram.*",
                    help="cells with no layout, kept as their outline")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder, which would
# lose every via, so the LEF files are given here in full.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
# Every LEF macro is drawn from its LEF. The standard cells are redrawn from
# the GDS below.
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(args.definition, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.definition}")

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------

# Cells made from LEF are emptied and filled again from the kit's GDS. Vias
# keep what the DEF reader drew.
#
# The macros without a layout keep only their outline, so that sign-off takes
# them as black boxes and draws their LEF pins itself. Drawn as metal, the
# fake SRAMs' LEF pins counted as the macros' own layout, and each M4 supply
# rail, 24 nm from the signal pin on its track, broke M4.S.2 (40 nm).
abstract = re.compile(args.abstract)
outline = options.lefdef_config.cell_outline_layer
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if abstract.fullmatch(cell.name):
        for index in layout.layer_indexes():
            if layout.get_info(index).name != outline:
                cell.shapes(index).clear()
        continue
    cell.clear()

for stream in args.gds:
    layout.read(stream)

# -----------------------------------------------------------------------------
# Top cell alone, then checks
# -----------------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"cell {cell.name} is empty")
        errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        errors += 1
kept = sorted({cell.name for cell in result.each_cell() if abstract.fullmatch(cell.name)})
for name in kept:
    print(f"cell {name} has no layout in the kit and keeps only its outline")

# No time stamps, so that the same layout gives the same bytes in every run
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(args.out, options)
print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if errors else 0)
