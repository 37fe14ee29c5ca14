# ============================================================================
# gds.py : GDS of the final DEF with the cells' layouts
# ============================================================================

# Run by klayout -zz -r with the variables def_file, tech_file, lef_files,
# gds_files, allow_empty and out_file given by -rd.

import re
import sys

import pya

# ----------------------------------------------------------------------------
# DEF through the platform's layer map
# ----------------------------------------------------------------------------

# The technology's LEF paths count from the DEF's folder, so the list is
# given here in full; without it the vias are lost with only a warning
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design_cells = top.called_cells()

# ----------------------------------------------------------------------------
# Cells: their LEF abstracts give way to their GDS layouts
# ----------------------------------------------------------------------------

allowed = re.compile(allow_empty)
library_names = set()
for gds_file in gds_files.split():
    library = pya.Layout()
    library.read(gds_file)
    library_names.update(cell.name for cell in library.each_cell())

for index in design_cells:
    cell = layout.cell(index)
    if cell.name in library_names or allowed.fullmatch(cell.name):
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for gds_file in gds_files.split():
    layout.read(gds_file, merge)

# ----------------------------------------------------------------------------
# Cells left without a layout, and cells that the design does not use
# ----------------------------------------------------------------------------

empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).bbox().empty() and not allowed.fullmatch(layout.cell(index).name)
)
if empty:
    print("Cells without a layout: " + " ".join(empty))
    sys.exit(1)

for index in [cell.cell_index() for cell in layout.top_cells()]:
    if index != top.cell_index():
        layout.prune_cell(index, -1)

layout.write(out_file)
print(f"Wrote {out_file}: top cell {top.name}, {len(top.called_cells())} cells below it")
