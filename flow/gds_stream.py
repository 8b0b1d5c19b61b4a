import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ("L", "R", "SL")
macros = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
macro_lefs = [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]


# The platform's technology gives the layer map. Its LEF paths are relative and
# would count from the DEF's folder, so every LEF is named here in full. A missing
# LEF only warns, and the vias it defines would be lost.
def reader_options(block_lefs):
    technology = pya.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = (
        [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
        + block_lefs)
    options.lefdef_config.read_lef_with_def = False
    return options


# Every cell but the vias is emptied and filled again from the kit's GDS. The
# SRAM macros have no GDS and stay empty, as black boxes.
def read_design(source, design, options):
    layout = pya.Layout()
    layout.read(source, options)
    top = layout.cell(design)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for vt in vts:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    return layout, top


# Only the design's tree is written, without the libraries' unused cells.
def write_design(layout, top, design, target):
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)

    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in macros)
    orphans = sorted(cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0)
    if empty or orphans:
        print(f"gds: empty cells {empty}, orphan cells {orphans}")
        sys.exit(1)

    result.write(target)
    return sum(1 for _ in result.each_cell())
