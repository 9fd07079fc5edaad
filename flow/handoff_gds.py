import re
import sys

import pya

gds = globals()["gds"]
top = globals()["top"]
netlist = globals()["netlist"]
macros = globals()["macros"].split()
sources = globals()["sources"].split()

layout = pya.Layout()
layout.read(gds)
faults = []

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    faults.append(f"top cells {tops}, expected [{top}]")
top_cell = layout.cell(top) if layout.has_cell(top) else None

# CELL LAYOUTS
# A cell without a shape anywhere beneath it is one whose layout was not merged in, unless it is empty in its
# source stream too (the SRAMs hold a few such cells).
empty_before = set()
for source in sources:
    merged = pya.Layout()
    merged.read(source)
    empty_before.update(cell.name for cell in merged.each_cell() if cell.bbox().empty())
empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty() and cell.name not in empty_before]
if empty:
    faults.append(f"{len(empty)} cells without a layout: {', '.join(sorted(empty)[:10])}")

# MACRO COUNTS
with open(netlist) as stream:
    text = stream.read()
placed = {}
if top_cell is not None:
    for macro in macros:
        placed[macro] = 0
    for instance in top_cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in placed:
            placed[name] += instance.size()
for macro in macros:
    expected = len(re.findall(rf"^\s*{re.escape(macro)}\s+\S+\s*\(", text, re.M))
    if expected == 0:
        faults.append(f"the netlist places no {macro}")
    if placed.get(macro, 0) != expected:
        faults.append(f"{macro}: {placed.get(macro, 0)} placed in the stream, {expected} in the netlist")
    elif layout.has_cell(macro):
        box = layout.cell(macro).dbbox()
        print(f"GDS {top}: {expected} x {macro}, {box.width():.2f} x {box.height():.2f} um")

for fault in faults:
    print(f"FAIL {gds}: {fault}")
if faults:
    sys.exit(1)
print(f"GDS {top}: {layout.cells()} cells, each with its layout ({len(empty_before)} empty in their own streams)")
