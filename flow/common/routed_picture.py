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

# Show only the named layers (layer/datatype)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split("@")[0] in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
print(f"picture: wrote {png_file}")
