import os
import sys

import klayout.db as db


# The LEF/DEF reader resolves relative paths from the DEF's folder, so every path is made absolute.
def paths(name):
    return [os.path.abspath(word) for word in globals()[name].split()]


# READ THE LAYOUT
# Cells that carry a FOREIGN name in their LEF are taken from the GDS libraries, so the stream holds the drawn cells
# and not their abstracts. The kit's map puts DEF pins on the pin datatype of each metal.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = paths("lefs")
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = paths("cells")
config.produce_lef_pins = True
layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"GDS: expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# EMPTY CELLS
# A cell that no library holds comes out empty, which would pass unnoticed until DRC and LVS.
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() or cell.bbox().empty():
        empty.add(cell.name)
if empty:
    sys.exit(f"GDS: cells without a layout: {sorted(empty)}")

layout.write(out_file)
print(f"GDS {top.name} written to {out_file}, {top.child_instances()} instances, "
      f"{layout.cells()} cells")
