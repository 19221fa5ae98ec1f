"""Streams the routed DEF to GDS with the kit's cell layouts and layer map."""
import os
import sys

import klayout.db as db

out = os.environ["OUT"]
platform = os.environ["PLATFORM_DIR"]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths are given whole, since the technology's own are relative to the
# DEF's folder.
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.read_lef_with_def = False

# Cells come from the kit's GDS. The SRAM macros have none and stay empty
# black boxes, as the kit's own flow leaves them.
cell_layouts = []
for path in os.environ["CELL_GDS"].split():
    cell_layout = db.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
lefdef.macro_layouts = cell_layouts

layout = db.Layout()
layout.read(os.path.join(out, "final.def"), options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"stream_gds: {len(top)} top cells")
black_boxes = set(os.environ["MACROS"].split())
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.name != top[0].name and cell.name not in black_boxes]
if missing:
    sys.exit(f"stream_gds: cells without layout: {' '.join(sorted(missing)[:20])}")

layout.write(os.path.join(out, "final.new.gds"))
os.replace(os.path.join(out, "final.new.gds"), os.path.join(out, "final.gds"))
print(f"stream_gds: {top[0].name}, {layout.cells()} cells")
