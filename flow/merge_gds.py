# ============================================================================
# merge_gds.py : GDS of a level from its DEF and cell layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
arguments = parser.parse_args()

# DEF with every cell left empty, to be filled from the cell layouts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(arguments.map)
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.dbu = 0.001

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"merge_gds: {arguments.def_file} has no cell {arguments.top}")

# Cell layouts: each empty cell takes the drawing of its name
for path in arguments.gds:
    layout.read(path)

# Only the design and what it places stay
keep = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.top_cells()]:
    if index not in keep:
        layout.delete_cell_rec(index)

# Every cell that the DEF places needs a drawing
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()]
if empty:
    sys.exit(f"merge_gds: no layout for {', '.join(sorted(empty))}")

# No time stamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(arguments.output, save_options)
print(f"merge_gds: wrote {arguments.output} with {len(keep)} cells")
