# sce_top placement picture

read_db build/sce_top/4_place.odb

# Show macros, blockages and the cell density, without the grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4

# Write the whole die at 0.5 um a pixel
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution 0.5 runs/sce_top_placed.png
puts "picture: wrote runs/sce_top_placed.png"
exit
