# Congestion map of a level's global route

# The map needs the global router's own grid, which the database does not
# keep, so the route is run again here on the tree's checkpoint.
source flow/common/open.tcl
set ::clock_tree_built 1
open_checkpoint $level_dir/5_cts.odb
if {$level eq "sce_top"} {
    source flow/top/engine_ports.tcl
    read_engine_views
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
adjust_routing_layers
global_route -congestion_iterations 50

# Show the routing congestion over the macros and cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild

# Write the whole die at 1200 pixels on its longer side
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set picture $::env(PICTURE)
set resolution [expr {max([$die xMax], [$die yMax]) / double($dbu) / 1200}]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution $resolution $picture
puts "picture: wrote $picture"
exit
