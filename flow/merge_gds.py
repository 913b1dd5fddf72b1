import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
lefdef = options.lefdef_config
if not os.path.isabs(lefdef.map_file):
    lefdef.map_file = os.path.join(tech.base_path(), lefdef.map_file)

# LEF paths are given in full, since the technology would look for them
# beside the DEF and drop the signal vias if it did not find them.
lefdef.lef_files = lefs.split(",")

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in the DEF")

# CELL LAYOUTS
# The kit's GDS replaces whatever the DEF reader made from LEF.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split(","):
    layout.read(path, gds_options)

# The kit's SRAM layouts hold empty placeholder cells of their own.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not placeholders.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit("merge_gds: cells without layout: " + " ".join(sorted(empty)))

save_options = pya.SaveLayoutOptions()
save_options.select_cell(top_cell.cell_index())
layout.write(gds_out, save_options)
print(f"merge_gds: wrote {gds_out} with {len(top_cell.called_cells())} cells under {top}")
