# Draws the placed block, coloured by unit, from the boxes that layout_picture.tcl dumps.
# Run: klayout -zz -rd boxes=FILE -rd picture=PNG -r scripts/layout_picture.py
import pya

colours = {
    "macro": 0x3c3c3c,
    "u_datapath": 0x1f77b4,
    "u_pipeline": 0xd62728,
    "u_table": 0xff7f0e,
    "u_mesh_port": 0x2ca02c,
    "u_link": 0x9467bd,
    "u_bist": 0x8c564b,
    "u_ring": 0xe377c2,
    "u_core_regs": 0xe377c2,
    "u_replication": 0xbcbd22,
    "u_sequencer": 0xd62728,
    "tap": 0xdddddd,
    "other": 0xb0b0b0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("komarom_bank")
layers = {}
die_layer = layout.layer(1000, 0)

with open(boxes) as source:
    for line in source:
        fields = line.split()
        unit = fields[0]
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        if unit == "die":
            top.shapes(die_layer).insert(pya.Box(x0, y0, x1, y1))
            continue
        if unit not in colours:
            unit = "other"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[unit]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.clear_layers()

outline = pya.LayerPropertiesNode()
outline.source_layer_index = die_layer
outline.frame_color = 0x000000
outline.fill_color = 0xffffff
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

for unit, index in layers.items():
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.frame_color = colours[unit]
    node.fill_color = colours[unit]
    node.dither_pattern = 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(picture, 900, 650)
