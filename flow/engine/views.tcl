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
# stage did, and nothing is written back. The routed sources are the final
# stage, the ECO stage and the threshold swap (7_, 8_, 9_); the swap's
# first views fell to the placement estimate here, which put 35 to 38 ps
# on the input hold arcs at every corner.
if {[regexp {^[789]_} $source]} {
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

# Cover the outline with each obstruction
# write_abstract_lef bloats the bounding box of each layer's shapes, and that
# box grows once the block is routed in detail: in the fourth run it began
# 0.684 um from the left edge at global route and 0.211 um after detailed
# route, where the engine's own wires run, so a top built on the early
# abstract routed over them. Each obstruction rectangle becomes the whole
# outline, which no stage changes, so that the early and final abstracts are
# the same.
proc cover_outline {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "RECT  %s %s %s %s ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                     [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set out {}
    set in_obs 0
    set covered 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
            set line "$indent$outline"
            # One rectangle a layer is enough
            if {[lindex $out end] eq $line} continue
            incr covered
        }
        lappend out $line
    }
    if {!$covered} {
        error "views: no obstruction in $path"
    }
    set file [open $path w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts "views: $covered obstruction layers cover the outline"
}

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef.part
    cover_outline $views_dir/$level.lef.part
    file rename -force $views_dir/$level.lef.part $views_dir/$level.lef
    puts "views: wrote $views_dir/$level.lef"
}
