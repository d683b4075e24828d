# GDS of the bank for the chip: the routed and filled block with the kit's cells, SRAMs as outlines
import os
import re
import sys

import klayout.db as db

build = os.environ["BUILD"]
handoff = os.environ["HANDOFF"]
boundary = (100, 0)

layout = db.Layout()
layout.read(os.path.join(build, "final.gds"))
top = layout.top_cells()
if len(top) != 1 or top[0].name != "komarom_bank":
    sys.exit(f"final.gds has the top cells {[cell.name for cell in top]}, komarom_bank expected")

# The kit has no layout for the SRAMs, so their cells arrive empty. Each gets its LEF outline on the
# boundary layer, which keeps its name and footprint for the chip to merge a real layout by name.
outline_layer = layout.layer(*boundary)
for lef in os.environ["ADDITIONAL_LEFS"].split():
    with open(lef) as source:
        text = source.read()
    for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"final.gds has no cell {name}")
        if not cell.bbox().empty():
            sys.exit(f"{name} has a layout of its own in final.gds, which this script does not expect")
        cell.shapes(outline_layer).insert(db.DBox(0, 0, float(width), float(height)))
        print(f"{name}: outline {width} x {height} um on {boundary[0]}/{boundary[1]}")

# GDS view
os.makedirs(handoff, exist_ok=True)
layout.write(os.path.join(handoff, "komarom_bank.gds"))
