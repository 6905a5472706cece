# Layout picture

import pya

# Load the GDS with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.max_hier()

# Show the routing layers and the grid only
shown = {name + ".drawing" for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = properties.name in shown
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().bbox()
height = int(int(width) * box.height() / box.width())
view.save_image(image, int(width), height)
print("layout_picture: wrote", image)
