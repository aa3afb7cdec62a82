# sce_engine abstract and timing views

# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
source flow/common/open.tcl
set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
open_checkpoint $level_dir/$::env(VIEW_SOURCE)
estimate_parasitics -placement

# The top's tree supplies the source latency, so the model carries none.
set_clock_latency -source 0 [all_clocks]
set views_dir $level_dir/views
file mkdir $views_dir
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
puts "views: wrote $views_dir/${level}_$corner.lib"

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef.part
    file rename -force $views_dir/$level.lef.part $views_dir/$level.lef
    puts "views: wrote $views_dir/$level.lef"
}
