# Layout picture of a routed level

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layer_properties, png_file, width, height = sys.argv[1:6]
shown = sys.argv[6:]

# Read the stream and the kit's layer colours
print(f"picture: reading {gds_file}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(layer_properties)
view.set_config("text-visible", "false")

# Show only the named layers (layer/datatype), each in a solid colour
# The kit's own colours are too pale to read at this size.
colors = [0x2e75b6, 0xc00000, 0x70ad47, 0xed7d31, 0x7030a0]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source.split("@")[0]
    properties.visible = source in shown
    if source in shown:
        color = colors[shown.index(source) % len(colors)]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
print(f"picture: wrote {png_file}")
