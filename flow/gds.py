import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_stream import macro_lefs, read_design, reader_options, write_design

# The source, target and design names come from klayout -rd.
layout, top = read_design(source, design, reader_options(macro_lefs))
cells = write_design(layout, top, design, target)
print(f"gds: {target}, {cells} cells")
