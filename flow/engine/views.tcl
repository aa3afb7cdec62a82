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

# Extract a routed source, estimate a placed one
if {[regexp {^[78]_} $source]} {
    extract_routed $level_dir/views_[string tolower $corner].spef
} else {
    estimate_parasitics -placement
}

# The top's tree supplies the source latency, so the model carries none.
set_clock_latency -source 0 [all_clocks]
set views_dir $level_dir/views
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
