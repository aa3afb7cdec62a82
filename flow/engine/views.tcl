# sce_engine abstract and timing views

# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
source flow/common/open.tcl
source flow/common/extract.tcl
set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
set source $::env(VIEW_SOURCE)
set ::clock_tree_built [expr {[file rootname $source] ni {4_place}}]
open_checkpoint $level_dir/$source

# Extract a routed source, route a globally routed one again, estimate a
# placed one
# The global-route source gives the top its early views: the guides are not
# kept in the checkpoint, so this scratch session routes it again as the
# stage did, and nothing is written back.
if {[regexp {^[78]_} $source]} {
    extract_routed $level_dir/views_[string tolower $corner].spef
} elseif {[regexp {^6_1_} $source]} {
    set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
    set_global_routing_layer_adjustment $flow_signal_layers $route_layer_adjustment
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# The top's tree supplies the source latency, so the model carries none.
set_clock_latency -source 0 [all_clocks]
# VIEWS_DIR names another folder for views from an earlier stage.
set views_dir $level_dir/views
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
    set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $level $views_dir/$name.lib
puts "views: wrote $views_dir/$name.lib"

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef.part
    file rename -force $views_dir/$level.lef.part $views_dir/$level.lef
    puts "views: wrote $views_dir/$level.lef"
}
