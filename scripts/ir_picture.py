# Drop map of one supply net from signoff's ir output (NET.voltage.csv and NET.log).
# Run: $PYTHON_EXE scripts/ir_picture.py IR_FOLDER NET RUN PNG
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

folder, net, run, picture = sys.argv[1:5]

# supplies as the solver reported them; percentages are of the VDD supply
def reported(name, figure):
    log = open(f"{folder}/{name}.log").read()
    found = re.search(figure + r"\s*:\s*(\S+) V", log)
    if not found:
        sys.exit(f"{folder}/{name}.log has no '{figure}' line")
    return float(found.group(1))

supply = reported(net, "Supply voltage")
nominal = reported("VDD", "Supply voltage")

# worst drop at any pin in each 2 um bin
step = 2.0
drop = {}
right = top = worst_mv = 0.0
with open(f"{folder}/{net}.voltage.csv") as source:
    rows = csv.reader(source)
    next(rows)
    for row in rows:
        x, y = float(row[3]), float(row[4])
        millivolts = abs(float(row[5]) - supply) * 1000
        key = (int(x // step), int(y // step))
        if millivolts > drop.get(key, -1.0):
            drop[key] = millivolts
        right, top, worst_mv = max(right, x), max(top, y), max(worst_mv, millivolts)

# Eight bands up to the 2.4% limit, and one above it, so that both rails and both runs share a scale.
limit_mv = 0.024 * nominal * 1000
band_mv = limit_mv / 8
colors = [0xe3eef9, 0xcfe1f2, 0xc6dbef, 0x9ecae1, 0x6baed6, 0xfdae6b, 0xfd8d3c, 0xe6550d, 0x7f0000]

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("drop")
layers = [layout.layer(band, 0) for band in range(len(colors))]
frame = layout.layer(100, 0)
for (column, row), millivolts in drop.items():
    band = min(int(millivolts // band_mv), len(colors) - 1)
    cell.shapes(layers[band]).insert(
        db.DBox(column * step, row * step, (column + 1) * step, (row + 1) * step))
cell.shapes(frame).insert(db.DPath([db.DPoint(0, 0), db.DPoint(right, 0), db.DPoint(right, top),
                                    db.DPoint(0, top), db.DPoint(0, 0)], 0.4))

# colour bar on the right, labelled in mV
bar_x = right + 12
for band in range(len(colors)):
    y = band * 16
    cell.shapes(layers[band]).insert(db.DBox(bar_x, y, bar_x + 10, y + 16))
    cell.shapes(frame).insert(db.DPath([db.DPoint(bar_x, y), db.DPoint(bar_x + 10, y)], 0.3))
    cell.shapes(frame).insert(db.DText(f"{band * band_mv:.1f}", db.DTrans(db.DVector(bar_x + 13, y - 2))))
cell.shapes(frame).insert(db.DText(f"mV, {limit_mv:.1f} is 2.4%", db.DTrans(db.DVector(bar_x, len(colors) * 16 + 4))))
cell.shapes(frame).insert(db.DText("white: no cell pins", db.DTrans(db.DVector(bar_x, len(colors) * 16 + 14))))

# length scale and title
cell.shapes(frame).insert(db.DPath([db.DPoint(0, -10), db.DPoint(50, -10)], 1.0))
cell.shapes(frame).insert(db.DText("50 um", db.DTrans(db.DVector(56, -12))))
cell.shapes(frame).insert(db.DText(
    f"{net} static drop, worst {worst_mv:.1f} mV ({worst_mv / nominal / 10:.2f}%), run {run}", db.DTrans(db.DVector(0, top + 5))))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
for band, color in enumerate(colors):
    node = lay.LayerPropertiesNode()
    node.source = f"{band}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "100/0"
node.fill_color = 0x000000
node.frame_color = 0x000000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(-8, -24, right + 84, top + 18))
view.save_image(picture, 900, 560)
