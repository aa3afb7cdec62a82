# sce_top detailed route

source flow/common/open.tcl
source flow/common/markers.tcl
source flow/top/engine_ports.tcl
set ::clock_tree_built 1
open_checkpoint $level_dir/6_1_groute.odb
read_engine_views
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers

# Check antennas
check_antennas -report_file $level_dir/reports/6_antenna.rpt

# Route in detail
# Markers that the router leaves are listed and judged by sign-off's routing
# check. The router writes no report when it ends clean, so an empty one
# stands for that, and a missing one after markers stops the stage.
set report $level_dir/reports/6_route_drc.rpt
file delete -force $report
detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
if {![file exists $report]} {
    if {$violations > 0} {
        error "route: $violations violations and no report $report"
    }
    close [open $report w]
}
set markers [read_markers $report]
if {[llength $markers] != $violations} {
    error "route: the router counts $violations markers and its report [llength $markers]"
}
list_markers $markers $level_dir/reports/6_route_markers.txt

check_antennas -report_file $level_dir/reports/6_antenna_routed.rpt
report_stage 6_route
write_checkpoint 6_route.odb
