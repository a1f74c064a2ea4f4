# Stream a routed level to GDS: the DEF's wires and pins, and the cell layouts merged in

import os
import re
import sys

import pya

design = os.environ["DESIGN"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split() + os.environ["BLOCK_GDS"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# Layer map and reader settings from the kit's technology file. The LEF files are given with
# full paths, since the file's own are taken relative to the DEF and lose the vias otherwise.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(design)

# The DEF gives each cell its LEF abstract, which is emptied here. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Cell layouts fill the empty cells; a cell that is already drawn is kept, so the standard
# cells inside a block's GDS are not added twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_gds:
    layout.read(path, merge)

empty = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.fullmatch(cell.name):
        empty.add(cell.name)
if empty:
    sys.exit("cells without a layout: " + " ".join(sorted(empty)))

# Only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(os.environ["GDS_FILE"])
print(f"GDS: {os.environ['GDS_FILE']} with {len(list(result.each_cell()))} cells")
