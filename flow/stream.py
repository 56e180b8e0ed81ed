import os
import re
import sys

import pya

# INPUTS
platform = os.path.join(flow_home, "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
)]
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
top_name = "wfm_tile"

# The kit ships no layout for the fakeram macros. They stay empty cells and
# are taken as black boxes.
black_boxes = re.compile(r"fakeram_.*")

# DEF
# The technology file names its LEF relative to the DEF's folder. Absolute
# paths are given here instead, because a missing LEF only warns and the GDS
# then loses its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
for path in lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit(f"stream: missing {path}")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in the DEF")

# CELL LAYOUTS
# The LEF abstracts are cleared and the kit's GDS fills the cells by name.
# Vias made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

stream.write(gds)
print(f"stream: wrote {gds} with {stream.cells()} cells")
