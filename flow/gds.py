# GDS merge of the final layout

import sys
import pya

lef_files = lefs.split()
cell_files = cells.split()

# Read the DEF with the kit's layer map, leaving every macro as an empty cell to be filled from GDS
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Fill the cells from the kit's GDS
expected = {layout.cell(index).name for index in top.each_child_cell()}
for path in cell_files:
    layout.read(path)
    print(f"gds: read {path}")

# Remove the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Keep the SRAM as an empty cell, since the kit ships no layout for it
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        cell.ghost_cell = False
        empty.append(cell.name)
print(f"gds: {len(expected)} cell masters, empty: {' '.join(sorted(empty)) or 'none'}")
allowed = [name for name in empty if not name.startswith("fakeram")]
if allowed:
    print(f"gds: FAIL cells without layout: {' '.join(allowed)}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
