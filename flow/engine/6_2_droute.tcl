# sce_engine detailed route

# The router's own result, markers and all, is written for the route stage,
# which reports what it left. The commands are those of the route stage of
# 7f1834b.
source flow/common/open.tcl
set ::clock_tree_built 1
open_checkpoint $level_dir/6_1_groute.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers

# Check antennas
# The kit's technology LEF carries no antenna rules, so this is expected to
# find nothing and no diode is inserted.
check_antennas -report_file $level_dir/reports/6_antenna.rpt

# Route in detail
# The router writes no report when it ends clean, so an empty one stands
# for that, and a missing one after markers stops the stage.
set report $level_dir/reports/6_2_droute_drc.rpt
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
write_checkpoint 6_2_droute.odb
