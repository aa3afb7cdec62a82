# sce_top ECO on the routed database: hold and slew

# The fifth top's sign-off missed hold by 8.5 ps (SS) on 12 partition
# outputs and by 4.0 ps (FF) on one SRAM address, and slew by 54.8 ps on 3
# pins behind a global-route hold delay cell. The partition-output paths
# were unconstrained in every stage before this one (flow/top/engine_ports.tcl
# says why), so no stage repaired them. This stage reads the final stage's
# database and SPEF, repairs slew and capacitance, then hold in function and
# shift mode, legalizes only the cells it added or resized, rips up the wires
# of the nets whose pins changed, and routes them again with the incremental
# global route and the detailed router. Fill and supplies follow, then
# extraction and the stage's report.
source flow/common/open.tcl
source flow/common/markers.tcl
source flow/common/extract.tcl
source flow/common/eco.tcl
source flow/top/engine_ports.tcl
source flow/top/hold.tcl
set ::clock_tree_built 1
open_checkpoint $level_dir/7_final.odb
read_engine_views
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
    read_spef -corner $corner $level_dir/7_final.spef
}
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
set_global_routing_layer_adjustment $flow_signal_layers $route_layer_adjustment
report_stage 8_eco_before
report_corners 8_eco_before

# Repair
# Fillers come out first so that new cells find room. Slew and capacitance
# are repaired with the test controls released, as at global route
# (flow/top/hold.tcl), and the clock tree is held from both repairs.
remove_fillers
global_route -start_incremental
set before [eco_snapshot]
hold_clock_tree 1
repair_route_design $eco_slew_margin $eco_cap_margin
unset_dont_use [get_lib_cells $cts_hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $route_hold_setup_margin \
    -max_utilization $place_max_utilization -max_buffer_percent $cts_hold_buffer_percent
set_dont_use [get_lib_cells $cts_hold_cells]
repair_shift_hold $eco_hold_margin $route_hold_setup_margin
hold_clock_tree 0

# Route the ripped nets, ripping up untouched nets whose pins lose access
# The seventh top's ECO stopped in the detailed router's third pass with
# DRT-1231 (u_scatter.buffer[867]_reg/SI has no access point), on a net
# that the stage had not ripped up, after 55 minutes of routing. The
# router then writes nothing to the database, which still holds the
# wires from before it ran. Each such net loses its wires too, gets a
# guide from the incremental global route, and the detailed route runs
# again, up to the given number of times.
proc route_eco_with_access_retries {stage retries} {
    global level_dir
    set block [ord::get_db_block]
    global_route -end_incremental -congestion_report_file $level_dir/reports/${stage}_congestion.rpt
    set seen 0
    for {set round 0} {1} {incr round} {
        if {![catch {route_in_detail $stage} message]} {
            return
        }
        # The pin is read from the error or, failing that, from a new
        # DRT-1231 line in the stage's log
        if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
            set log [open $level_dir/logs/$stage.log]
            set errors [regexp -all -inline {\[ERROR DRT-1231\] Pin \S+ does not have access point} [read $log]]
            close $log
            if {[llength $errors] <= $seen || ![regexp {Pin (\S+) does not} [lindex $errors end] -> pin]} {
                error $message
            }
            set seen [llength $errors]
        }
        if {$round >= $retries} {
            error "eco: $pin still has no access point after $retries reroutes"
        }
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        set net [$iterm getNet]
        if {$iterm eq "NULL" || $net eq "NULL"} {
            error "eco: no net on $pin"
        }
        puts "eco: $pin has no access point; [$net getName] is ripped up and the route runs again"
        global_route -start_incremental
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental -congestion_report_file $level_dir/reports/${stage}_congestion.rpt
    }
}

# Legalize and route what the repair changed
# A repair that changes no cell leaves the wires of the final stage as they
# are: the detailed router would otherwise run its first pass over the whole
# top (35 minutes and 1,009 violations on the fifth top) for nothing.
if {[eco_snapshot] eq $before} {
    global_route -end_incremental
    puts "eco: no cell added, resized or moved; the final stage's wires stand"
} else {
    eco_legalize_and_rip $before $eco_max_cell_pct
    route_eco_with_access_retries 8_eco 4
}
fill_rows $final_fill_cells
check_slvt_share $place_slvt_budget

# Write the database, the DEF for streaming and the netlist
write_checkpoint 8_eco.odb
write_def $level_dir/8_eco.def
write_verilog $level_dir/8_eco.v

# Time the routed block on extracted wires
extract_routed $level_dir/8_eco.spef
report_stage 8_eco
report_corners 8_eco
report_clock_tree 8_eco
set paths $level_dir/reports/8_eco_paths.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $paths
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $paths
read_mode_constraints shift
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $paths
read_mode_constraints func
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $paths
puts "report: worst paths in $paths"
