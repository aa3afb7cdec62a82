# sce_top timing ECO round 2, second session: the whole top routed from the guides

# Runs only when the first session (eco/sce_top_2.tcl) died in its route
# (eco/sce_top_2.sh). Reads the database that the first session wrote after
# its edits, with the changed nets' wires ripped, and the timing that it
# read before the round.
source flow/common/open.tcl
source flow/common/markers.tcl
source flow/common/extract.tcl
source flow/common/eco.tcl
source flow/top/engine_ports.tcl
source eco/round.tcl
set eco_period 943.4
set eco_slvt_limit 32.0
set ::clock_tree_built 1
open_checkpoint $level_dir/9_eco2_edited.odb
set_propagated_clock [all_clocks]
read_mode_constraints func
read_engine_views
check_eco_period $eco_period
source $level_dir/reports/9_eco2_timing_before.tcl
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
adjust_routing_layers

# Every net loses its wires and is routed from a new global route
set ripped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr ripped
}
puts "eco: every net's wires ripped up ($ripped nets); the whole top is routed from the guides"
global_route -congestion_report_file $level_dir/reports/9_eco2_congestion.rpt
route_in_detail 9_eco2
fill_rows $final_fill_cells
check_slvt_share $eco_slvt_limit

# Write, extract and judge the round on its own wires
close_routed_stage 9_eco2
set timing_after [eco_timing]
report_eco_timing 9_eco2 $timing_before $timing_after
check_eco_hold $timing_before $timing_after $eco_hold_margin
