# Stream a routed DEF to GDS

import sys

import klayout.db as db

usage = "gds.py TOP DEF OUT.gds LYT --lef LEF... --gds GDS... [--empty NAME...]"
if len(sys.argv) < 7 or "--lef" not in sys.argv or "--gds" not in sys.argv:
    sys.exit(usage)
top_name, def_path, out_path, tech_path = sys.argv[1:5]
groups = {"--lef": [], "--gds": [], "--empty": []}
current = None
for argument in sys.argv[5:]:
    if argument in groups:
        current = groups[argument]
    else:
        current.append(argument)

# Read the DEF with the kit's layer map
# The LEF paths are given whole, because the technology file counts its own
# from the DEF's folder and a missed LEF only warns and drops the vias.
tech = db.Technology()
tech.load(tech_path)
options = tech.load_layout_options
options.lefdef_config.lef_files = groups["--lef"]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_path}")
print(f"gds: read {def_path}")

# Empty the cells that came from LEF and read the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in groups["--gds"]:
    layout.read(path)
    print(f"gds: merged {path}")

# Copy the design's tree alone
out = db.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(top_name)
out_top.copy_tree(top)

# Stop on a cell without layout, except the named black boxes
errors = 0
for cell in out.each_cell():
    if cell.cell_index() == out_top.cell_index():
        continue
    if cell.is_empty() and cell.name not in groups["--empty"]:
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} faults, nothing written")

# Name the format, since the caller writes to a temporary name, and leave
# the dates out, so that the same layout streams to the same bytes: a
# level's sign-off run judges its GDS by content, and the top's run checks
# that a partition's GDS is the one its own run judged.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
out.write(out_path, save_options)
print(f"gds: wrote {out_path}, {sum(1 for _ in out.each_cell())} cells")
