# ------------------------------------------------------------------------------
# gds_stream.py    GDS of the final DEF with the kit's cells
# ------------------------------------------------------------------------------
#
# klayout -zz -r scripts/gds_stream.py -rd tech=LYT -rd tech_lef=LEF
#   -rd lefs="CELLS.lef ..." -rd def_file=DEF -rd top=NAME -rd gds_files="A.gds B.gds" -rd empty=REGEX -rd out=GDS

import re
import sys

import pya

# The technology's LEF paths count from the DEF's folder, so a DEF elsewhere
# would lose its vias with warnings only. The LEFs are given by full paths.
# The cells' LEFs give their sizes: without them a flipped or rotated cell is
# placed about its origin instead of its outline, off its place by its size.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cell views from the DEF are emptied and replaced by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(empty) if empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

shapes = sum(merged.cell(top).shapes(layer).size() for layer in merged.layer_indexes())
print(f"gds: {merged.cells()} cells, {shapes} shapes in {top}")

merged.write(out)
sys.exit(1 if errors else 0)
