# sce_engine detailed route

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
detailed_route -output_drc $level_dir/reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
source flow/engine/route_mend.tcl
set violations [mend_route $level_dir/reports/6_route_drc.rpt 3 $violations]
if {$violations > 0} {
    write_checkpoint 6_route_failed.odb
    error "route: $violations violations remain"
}

check_antennas -report_file $level_dir/reports/6_antenna_routed.rpt
report_stage 6_route
write_checkpoint 6_route.odb
