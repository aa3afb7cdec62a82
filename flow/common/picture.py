# Layout picture of a placed level

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, width, height = sys.argv[1:5]
lef_files = sys.argv[5:]

# Read the DEF over the kit's and macros' LEF
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.read_lef_with_def = False

# Render every layer from the top cell down
print(f"picture: reading {def_file}")
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
print(f"picture: wrote {png_file}")
