# ============================================================================
# gds.py  Final DEF streamed to GDS with the kit's cell layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with the LEF views
# ----------------------------------------------------------------------------
# The technology file names its LEF files and layer map relative to the
# DEF's folder, and a DEF read from elsewhere then loses its vias with no
# more than a warning. Every path is therefore given in full here.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.map_file = os.path.abspath(args.map)
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The abstracts that the LEF views gave are emptied and filled again from
# the kit's GDS files. Vias that the DEF made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
allowed = re.compile(args.allow_empty) if args.allow_empty else None
faults = []
for cell in merged.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        faults.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is placed nowhere")

for fault in faults:
    print(f"gds: {fault}")
if faults:
    sys.exit(f"gds: {len(faults)} faults, nothing written")

merged.write(args.out)
print(f"gds: {args.out} written, {merged.cells()} cells")
