# Layout picture of a placed level

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, width, height = sys.argv[1:5]
lef_files = sys.argv[5:]

# Read the DEF over the kit's and macros' LEF
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
print(f"picture: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Draw each instance's box on a layer of its kind, and the signal pins
kinds = [
    ("die", 0x000000, lambda name: False),
    ("logic", 0xb4c7e7, lambda name: True),
    ("flops", 0x2e75b6, lambda name: name.startswith(("SDFH", "DFF"))),
    ("repair", 0xf4b183, lambda name: name.startswith(("BUF", "INV"))),
    ("taps", 0xa9d18e, lambda name: name.startswith("TAPCELL")),
    ("macros", 0x404040, lambda name: name.startswith("fakeram")),
    ("pins", 0xc00000, lambda name: False),
]
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("placed")
layers = {kind: picture.layer(index, 0) for index, (kind, _, _) in enumerate(kinds)}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    kind = "logic"
    for candidate, _, matches in kinds[2:]:
        if matches(name):
            kind = candidate
    canvas.shapes(layers[kind]).insert(instance.bbox())
box = top.bbox()
canvas.shapes(layers["die"]).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                              db.Point(box.right, box.bottom), box.p1], 200))
pin_layer = layout.find_layer("M5.PIN")
if pin_layer is not None:
    for shape in top.shapes(pin_layer).each():
        if shape.bbox().height() < 1 / layout.dbu:
            canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(100, 400))

# Render with a fixed colour for each kind
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    kind, color, _ = kinds[properties.source_layer]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
print(f"picture: wrote {png_file}")
