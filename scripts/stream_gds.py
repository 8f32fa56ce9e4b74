# Streams a routed DEF to GDS with KLayout, run as
#   klayout -zz -r scripts/stream_gds.py -rd design=IN.def -rd stream=OUT.gds -rd tech=PLATFORM.lyt \
#     -rd lefs="TECH.lef CELLS.lef ..." -rd layouts="CELLS.gds PARTITION.gds ..." -rd empty=REGEX
# The platform's layer map comes from its technology file. Cells and partitions stay instances, filled from the
# given layouts, and a cell left without a layout fails the run unless its name matches the empty pattern.
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# every path is made absolute, because the reader counts relative ones from the DEF's folder
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False

# Every cell of the DEF starts as an empty placeholder. Each layout then fills the placeholders it defines
# and skips the cells that an earlier one gave, so that a partition's copies of the standard cells are
# not streamed a second time under new names.
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

fill = pya.LoadLayoutOptions()
fill.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in layouts.split():
    layout.read(os.path.abspath(path), fill)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if not re.fullmatch(empty, cell.name):
            missing.append(cell.name)
renamed = [layout.cell(index).name for index in top.called_cells() if "$" in layout.cell(index).name]
if missing:
    print("stream: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)
if renamed:
    print("stream: cells streamed twice under new names: " + " ".join(sorted(renamed)))
    sys.exit(1)

layout.write(stream)
print("stream: %s with %d cells under %s" % (stream, len(top.called_cells()), top.name))
