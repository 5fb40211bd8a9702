# Layout picture of the routed design

import pya

# Colour the upper routing layers M4 to M7, leaving out M1 to M3 and the M8 and M9 mesh,
# which cover the whole die at this size
colours = {(40, 0): 0xd04848, (50, 0): 0x48b048, (60, 0): 0x4870e0, (70, 0): 0xe0b030}

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(layer_file)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    source = (node.source_layer, node.source_datatype)
    node.visible = source in colours
    if source in colours:
        properties = node.dup()
        properties.fill_color = colours[source]
        properties.frame_color = colours[source]
        properties.dither_pattern = 0
        properties.width = 1
        view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
print("image: wrote " + png_file)
