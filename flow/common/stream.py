import os
import re

import pya

environment = os.environ
technology = pya.Technology()
technology.load(environment["STREAM_TECH"])
options = technology.load_layout_options
# The reader looks for relative LEF paths from the DEF's folder, so every path is made absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in environment["STREAM_LEFS"].split()]

# CELL NAMES
# Only the cells that the LEF files define are taken from the kit's GDS. Via cells that the DEF
# reader makes stay as they are.
macros = set()
for path in options.lefdef_config.lef_files:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])

# LAYOUT FROM THE DEF
layout = pya.Layout()
layout.read(environment["STREAM_DEF"], options)
top = layout.top_cell()

# CELLS FROM THE KIT
# A cell named in STREAM_BLACK_BOXES has no layout in the kit and is written empty.
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for library in environment["STREAM_GDS"].split():
    layout.read(library)

# HARDENED BLOCKS
# A block's own GDS replaces its empty cell, and its copies of the kit's cells and vias replace the
# same cells, which they equal.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for block in environment.get("STREAM_BLOCK_GDS", "").split():
    layout.read(block, block_options)

black_boxes = re.compile(environment.get("STREAM_BLACK_BOXES", "^$"))
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.name in macros and cell.is_empty() and not black_boxes.match(cell.name))
if missing:
    raise RuntimeError("stream: no layout for " + ", ".join(missing))

# Kit cells that the design does not use are dropped.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(environment["STREAM_OUT"])
print("stream: %s, %d cells" % (environment["STREAM_OUT"], layout.cells()))
