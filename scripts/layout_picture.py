# Draws the routed block from its GDS, with the macros' outlines, which have no layout of their own.
# Run: klayout -zz -rd gds=GDS -rd lyp=LYP -rd boxes=FILE -rd picture=PNG -r scripts/layout_picture.py
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# macro outlines from the database dump, whose unit is 1 nm
outline = layout.layer(1000, 0)
with open(boxes) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "macro":
            x1, y1, x2, y2 = (int(value) / 1000.0 for value in fields[1:5])
            top.shapes(outline).insert(pya.DBox(x1, y1, x2, y2))
outline_props = pya.LayerPropertiesNode()
outline_props.source = "1000/0"
outline_props.fill_color = 0x505050
outline_props.frame_color = 0x000000
outline_props.dither_pattern = 0
view.insert_layer(view.end_layers(), outline_props)

# Only the signal metals M2 to M7 and the macro outlines are drawn: the wells, implants and M1 of
# the cells and fill, and the supply straps on M8 and M9, would cover the routing.
import re
colors = {"M2": 0x9ecae1, "M3": 0xa1d99b, "M4": 0xfc9272, "M5": 0xfdae6b, "M6": 0x9e9ac8, "M7": 0x3182bd}
signal_metal = re.compile(r"^\s*\d+\s*/\s*0\s+M[2-7] drawing")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    metal = signal_metal.match(node.name)
    node.visible = bool(metal) or node.source.startswith("1000/0")
    if metal:
        # one strong colour a layer, drawn solid, so the wiring reads at the scale of the block
        color = colors[node.name.split()[3]]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
    iterator.next()

view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 860)
