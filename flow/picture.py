# Placement picture

import pya

# Rebuild the placement from the box list
# Each line of the list is a kind (die, cell, macro, halo, blockage, pin)
# and a box in database units.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
kinds = {
    "die": (0, 0x808080, 1),
    "halo": (1, 0x606060, 2),
    "blockage": (2, 0xd0a020, 2),
    "cell": (3, 0x4080e0, 0),
    "macro": (4, 0xe04040, 0),
    "pin": (5, 0x40e040, 0),
}
layers = {kind: layout.layer(number, 0) for kind, (number, colour, pattern) in kinds.items()}
with open(boxes) as listing:
    for line in listing:
        kind, left, bottom, right, top_edge = line.split()
        top.shapes(layers[kind]).insert(pya.Box(int(left), int(bottom), int(right), int(top_edge)))

# Draw each kind in its colour
view = pya.LayoutView()
view.show_layout(layout, False)
for kind, (number, colour, pattern) in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.transparent = kind == "die"
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()

box = top.bbox()
height = int(int(width) * box.height() / box.width())
view.save_image(image, int(width), height)
print("picture: wrote", image)
