import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from gds_stream import read_design, reader_options, write_design

# klayout -b -r flow/top/gds.py -rd source=DEF -rd target=GDS -rd design=NAME
#     -rd block=SLICE_GDS -rd block_lef=SLICE_LEF
block_name = "awb_slice"

# DEF
# The slice abstract is the only LEF beyond the kit's.
options = reader_options([os.path.abspath(block_lef)])
layout, top = read_design(source, design, options)

# SLICE
# The abstract's cell is renamed out of the way, so the slice's own GDS brings
# its awb_slice cell in whole. Its standard cells are skipped, since the kit's
# are already in place and would otherwise be drawn twice.
abstract = layout.cell(block_name)
abstract.name = f"{block_name}_abstract"
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(block, options)
slice_cell = layout.cell(block_name)
if slice_cell is None or slice_cell.is_empty():
    print(f"gds: {block} has no {block_name} cell")
    sys.exit(1)
placed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == abstract.cell_index():
        instance.cell_index = slice_cell.cell_index()
        placed += 1
abstract.delete()

cells = write_design(layout, top, design, target)
print(f"gds: {target}, {placed} slices, {cells} cells")
