# GDS of the engine: the top's DEF with the kit's cells, and each partition's own GDS in place of its abstract
#
# Run as: klayout -zz -rd def_file=DEF -rd out_file=GDS -rd tech_file=LYT
#         -rd lef_files="TECH.lef CELLS.lef ... PARTITION.lef ..." -rd gds_files="CELLS.gds ..."
#         -rd partitions="MASTER=MASTER.gds ..." -r merge_gds.py

import os
import re
import sys

import pya

# The SRAMs are abstracts with no drawn layout, so their cells stay empty and sign-off
# treats them as black boxes.
EMPTY_ALLOWED = re.compile(r"fakeram.*")


def fail(message):
    print("merge_gds: %s" % message)
    sys.exit(1)


def same_content(cell_a, cell_b):
    """True if two cells of different layouts hold the same shapes and no instances."""
    if cell_a.child_instances() or cell_b.child_instances():
        return False
    layout_a = cell_a.layout()
    layout_b = cell_b.layout()
    if layout_a.dbu != layout_b.dbu:
        return False
    for layer_b in layout_b.layer_indexes():
        info = layout_b.get_info(layer_b)
        layer_a = layout_a.find_layer(info)
        region_b = pya.Region(cell_b.begin_shapes_rec(layer_b))
        region_a = pya.Region() if layer_a is None else pya.Region(cell_a.begin_shapes_rec(layer_a))
        if not (region_a ^ region_b).is_empty():
            return False
    for layer_a in layout_a.layer_indexes():
        info = layout_a.get_info(layer_a)
        if layout_b.find_layer(info) is None and not cell_a.shapes(layer_a).is_empty():
            return False
    return True


def layer_counts(cell):
    """Shapes of a cell itself, without its children, by layer and datatype."""
    layout = cell.layout()
    counts = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = count
    return counts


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

# Cells that the kit draws, the SRAMs and the partitions lose their LEF views; vias
# keep theirs.
pairs = [item.split("=", 1) for item in partitions.split()]
masters = {master for master, _ in pairs}
drawn = set()
for gds in gds_files.split():
    library = pya.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (
        cell.name in drawn or cell.name in masters or EMPTY_ALLOWED.fullmatch(cell.name)
    ):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# Each partition's GDS is read into the top with its kit cells, and cells that the top
# already holds with the same content (vias of the same name and size), taken from the top.
# Any other cell whose name the top already uses is renamed after the partition first.
# The abstract of the master is renamed out of the way while the partition's own cell is
# read, and its instances are then moved to that cell.
skip_existing = pya.LoadLayoutOptions()
skip_existing.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for master, gds in pairs:
    abstract = layout.cell(master)
    if abstract is None:
        fail("the top has no cell %s" % master)
    source = pya.Layout()
    source.read(gds)
    if source.dbu != layout.dbu:
        fail("%s has a database unit of %g um, the top %g um" % (gds, source.dbu, layout.dbu))
    source_top = source.cell(master)
    if source_top is None:
        fail("%s has no cell %s" % (gds, master))

    shared = renamed = 0
    for cell in list(source.each_cell()):
        existing = layout.cell(cell.name)
        if cell.cell_index() == source_top.cell_index() or existing is None:
            continue
        if cell.name in drawn or EMPTY_ALLOWED.fullmatch(cell.name) or same_content(existing, cell):
            shared += 1
        else:
            source.rename_cell(cell.cell_index(), "%s_%s" % (master, cell.name))
            renamed += 1
    prepared = out_file + ".%s.gds" % master
    source.write(prepared)

    layout.rename_cell(abstract.cell_index(), master + "_abstract")
    layout.read(prepared, skip_existing)
    os.remove(prepared)
    own = layout.cell(master)
    if own is None or own.child_instances() != source_top.child_instances() \
            or layer_counts(own) != layer_counts(source_top) or own.bbox() != source_top.bbox():
        fail("%s read into the top differs from its own GDS" % gds)

    # The DEF reader puts a partition at its DEF location without allowing for the
    # mirror: an MX bank came out one bank height below its place, outside the die.
    # Each instance keeps its orientation and is moved so that its lower left corner is
    # the DEF location again.
    placed = 0
    for inst in list(top.each_inst()):
        if inst.cell_index == abstract.cell_index():
            inst.cell_index = own.cell_index()
            location = inst.trans.disp
            corner = own.bbox().transformed(pya.Trans(inst.trans.rot, inst.trans.is_mirror(), 0, 0)).p1
            inst.trans = pya.Trans(inst.trans.rot, inst.trans.is_mirror(), location - corner)
            placed += 1
    layout.delete_cell(abstract.cell_index())
    print("merge_gds: %s from %s in %d places, %d instances, %d cells shared, %d renamed"
          % (master, gds, placed, own.child_instances(), shared, renamed))

# every partition inside the die
with open(def_file) as handle:
    header = handle.read(1 << 16)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]
die = pya.DBox(*corners).to_itype(layout.dbu)
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name in masters and not inst.bbox().inside(die):
        fail("%s at %s lies outside the die %s" % (layout.cell(inst.cell_index).name, inst.bbox(), die))

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    fail("no layout for %s" % ", ".join(sorted(missing)))

# cells of the kit's libraries that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out_file)
print("merge_gds: %s with %d cells" % (out_file, len(list(top.called_cells()))))
