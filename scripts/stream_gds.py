# Streams a routed DEF to GDS with KLayout, run as
#   klayout -zz -r scripts/stream_gds.py -rd design=IN.def -rd stream=OUT.gds -rd tech=PLATFORM.lyt \
#     -rd lefs="TECH.lef CELLS.lef ..." -rd layouts="CELLS.gds PARTITION.gds ..." -rd empty=REGEX
# The platform's layer map comes from its technology file. Cells and partitions stay instances, filled from the
# given layouts, and a cell left without a layout fails the run unless its name matches the empty pattern.
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given in full, because the technology file counts its own from the DEF's folder
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = layouts.split()

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if not re.fullmatch(empty, cell.name):
            missing.append(cell.name)
if missing:
    print("stream: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(stream)
print("stream: %s with %d cells under %s" % (stream, len(top.called_cells()), top.name))
