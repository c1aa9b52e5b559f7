# GDS of a routed level: the DEF's wires and vias, with the kit's cell layouts merged in
#
# Run as: klayout -zz -rd def_file=DEF -rd out_file=GDS -rd tech_file=LYT
#         -rd lef_files="TECH.lef CELLS.lef ..." -rd gds_files="CELLS.gds ..." -r stream_gds.py

import re
import sys

import pya

# The SRAMs are abstracts with no drawn layout, so their cells stay empty and sign-off
# treats them as black boxes.
EMPTY_ALLOWED = re.compile(r"fakeram.*")

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# LEF paths are given whole: the technology file counts its own from the DEF's folder,
# and a DEF read from elsewhere would lose its vias.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells that the kit draws, and the SRAMs, lose their LEF views; vias keep theirs.
drawn = set()
for gds in gds_files.split():
    library = pya.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (cell.name in drawn or EMPTY_ALLOWED.fullmatch(cell.name)):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print("stream_gds: no layout for %s" % ", ".join(sorted(missing)))
    sys.exit(1)

# cells of the kit's libraries that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out_file)
print("stream_gds: %s with %d cells" % (out_file, len(list(top.called_cells()))))
