import re
import sys

import pya

lefs = lef_files.split()
libraries = cell_gds.split()

# cell layouts in one library, in which the DEF's instances are looked up
# a cell that an earlier file already holds, such as a kit cell inside the
# partition, keeps that first layout instead of a renamed copy
library = pya.Layout()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in libraries:
    library.read(path, merge)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layouts = [library]
config.dbu = 0.001

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every instantiated cell must have come with its layout
empty = []
for cell in layout.each_cell():
    if cell.parent_cells() > 0 and cell.is_empty() and not re.match(allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    print("ERROR: cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# pins and their labels on the top cell, by layer
pins = {}
labels = {}
for info in layout.layer_infos():
    index = layout.layer(info)
    shapes = top.shapes(index)
    if info.datatype == 2 and shapes.size() > 0:
        pins[info.layer] = shapes.size()
    texts = sum(1 for shape in shapes.each() if shape.is_text())
    if texts > 0:
        labels[(info.layer, info.datatype)] = texts
print("pin shapes by layer: %s" % pins)
print("labels by layer: %s" % labels)
if not pins or not labels:
    print("ERROR: the top cell has no pin shapes or no labels")
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_file, save)
print("wrote %s: top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
