# Layout picture

import pya

colours = {
    "core": 0x404040, "fence": 0xffa000, "tap": 0x303030, "logic": 0x5f7fa0,
    "flop": 0x40c060, "gate": 0xff3030, "beam": 0xffa000, "macro": 0x2040ff,
}
outlined = ("core", "fence")

# Build one layer for each kind of instance
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for number, kind in enumerate(colours):
    layers[kind] = layout.layer(number + 1, 0)
with open(shapes_file) as shapes:
    for line in shapes:
        kind, *box = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, box)))

# Draw macros and cells filled, the core and fences as outlines
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
for number, (kind, colour) in enumerate(colours.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind in outlined else 0
    properties.width = 2 if kind in outlined else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
print("image: wrote " + png_file)
