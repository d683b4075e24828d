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

# supply layers hidden, so the signal wires show
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if any(name in node.source for name in ("M8", "M9", "V8", "V9", "Pad")):
        node.visible = False
    iterator.next()

view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 860)
