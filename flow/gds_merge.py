# ============================================================================
# gds_merge.py : routed DEF and cell layouts into one GDS
# ============================================================================

# values from klayout -rd: def_file, out, top, platform, lefs, cells

import os
import sys

import pya

# ----------------------------------------------------------------------------
# DEF with the macros left as placeholders
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
def_options = technology.load_layout_options
config = def_options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
# Every cell takes its layout from a GDS file, so the LEF views give only
# empty placeholders, filled when the GDS files are read
config.macro_resolution_mode = 2
def_options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, def_options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"GDS: no cell {top} in {def_file}")

# ----------------------------------------------------------------------------
# Cell, macro and block layouts
# ----------------------------------------------------------------------------

# A block's GDS holds the kit's cells too; those already read are kept.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cells.split():
    layout.read(path, gds_options)

# Every placed cell must now have a layout
used = set()
for index in top_cell.each_child_cell():
    used.add(index)
missing = [layout.cell(index).name for index in used
           if layout.cell(index).is_ghost_cell() and not layout.cell(index).name.startswith("VIA_")]
if missing:
    sys.exit(f"GDS: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# only the design and what it places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"GDS: {out}, top cell {top}, {len(used)} cell masters, {layout.layers()} layers")
