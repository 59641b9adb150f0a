# ============================================================================
# gds_image.py : small picture of a routed level from its GDS
# ============================================================================
# klayout -zz -r flow/lib/gds_image.py -rd gds=FILE -rd image=FILE.png

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Metal layers only, in the kit's GDS numbering (M1 to M9 are 19 to 89 by
# tens); cells, wells and vias stay hidden so the wiring reads at this size
metals = {19: "#4060c0", 20: "#4060c0", 30: "#30a030", 40: "#c08020",
          50: "#c03030", 60: "#8040c0", 70: "#20a0a0", 80: "#606060", 90: "#303030"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    layer = node.source_layer
    node.visible = layer in metals
    if layer in metals:
        node.fill_color = int(metals[layer][1:], 16)
        node.frame_color = int(metals[layer][1:], 16)
        node.dither_pattern = 1
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.save_image(image, 600, 600)
