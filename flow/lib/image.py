# ============================================================================
# image.py : layout picture of a placed block, drawn by KLayout
# ============================================================================
# klayout -zz -r image.py -rd boxes=FILE -rd image=PNG

import pya

COLORS = {
    "macro": 0x9a9a9a,
    "logic": 0x3b6fb6,
    "buffer": 0x7fc97f,
    "flop": 0xe6550d,
    "gate": 0xffd92f,
    "tap": 0xd0d0d0,
    "pin": 0x000000,
    "die": 0x404040,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLORS)}

with open(boxes) as lines:
    for line in lines:
        name, *corners = line.split()
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners)
        top.shapes(layers[name]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placed"
view.clear_layers()
for name, color in COLORS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(COLORS).index(name) + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 900)
