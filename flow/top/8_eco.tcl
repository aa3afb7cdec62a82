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
# extraction and the stage's report, in a session of their own
# (flow/top/8_eco_route.tcl), which the build runs again when the router
# stops on a pin without an access point (flow/top/route_eco.sh).
source flow/common/open.tcl
source flow/common/markers.tcl
source flow/common/extract.tcl
source flow/common/eco.tcl
source flow/top/engine_ports.tcl
source flow/top/hold.tcl
source flow/top/access.tcl
set ::clock_tree_built 1
open_checkpoint $level_dir/7_final.odb
set access_before [record_access_points]
read_engine_views
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
    read_spef -corner $corner $level_dir/7_final.spef
}
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
adjust_routing_layers
report_stage 8_eco_before
report_corners 8_eco_before

# Setup: faster flavours on the failing paths
# In the make signoff run from an empty build folder (2026-12-25, flow at
# 69fe9c7 and after) the top's setup fell from -29.4 ps at global route to
# -52.8 ps (TNS -898.3 ps) at 943 ps on the final stage's wires, on SRAM
# write data of banks 0, 1 and 6, fill_data and the unload skid registers:
# about -16 ps at the sign-off period, and no stage after global route
# repaired setup. Cells of the failing paths take a faster flavour of the
# same footprint (eco/path_cells.tcl, as the 1.06 GHz rounds do), so no cell
# moves; each swap is judged on the final stage's wires and keeps the hold
# through the cell at the ECO margin or where it was. The SDC is read again
# first, with the clocks propagated and the wires read, so that the port
# budgets count from the registers' clock arrival as sign-off has them. The
# hold repair below then works on the swapped cells.
source eco/round.tcl
source eco/path_cells.tcl
read_mode_constraints func
improve_failing_paths 0.0 $eco_hold_margin [expr {int($eco_max_cell_pct / 100.0 * [eco_placed_cells])}] \
    faster_flavours 0
report_stage 8_eco_swapped

# Repair
# Fillers come out first so that new cells find room. Slew and capacitance
# are repaired with the test controls released, as at global route
# (flow/top/hold.tcl), and the clock tree is held from the hold repair
# (repair_design stops where it would buffer a held clock gate's enable).
remove_fillers
global_route -start_incremental
set before [eco_snapshot]
repair_route_design $eco_slew_margin $eco_cap_margin
hold_clock_tree 1
unset_dont_use [get_lib_cells $cts_hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $route_hold_setup_margin \
    -max_utilization $place_max_utilization -max_buffer_percent $cts_hold_buffer_percent
set_dont_use [get_lib_cells $cts_hold_cells]
# Partition outputs: the views read their hold 19.4 ps (SS) and 11.2 ps (FF)
# better than flat timing did on the build_s12 run (flow/top/hold.tcl), so
# the paths from them keep 20 ps more than the stage's margin on the views.
# Their setup slack was above 600 ps at 980.4 ps on that run.
set partition_output_hold_margin 20
mend_partition_output_hold [expr {$eco_hold_margin + $partition_output_hold_margin}] \
    $port_hold_cell $port_hold_cells_per_pin
set setup_nets [protect_setup_nets $route_hold_setup_margin]
repair_shift_hold $eco_hold_margin $route_hold_setup_margin
release_setup_nets $setup_nets
hold_clock_tree 0

# Rip up the neighbours of the changed cells
# The seventh top's ECO stopped twice, at 12 and at 8 threads, in the
# detailed router's third pass with DRT-1231 (u_scatter.buffer[867]_reg/SI
# has no access point) on a net that the stage had not ripped up, although
# the router's pin access found a point for every pin. The error ends the
# process: catch does not see it, so the stage cannot retry in its own
# session, and flow/top/route_eco.sh runs the route again in a new one. The
# router chooses access points for each run of abutting cells in a row
# together, so a cell placed or resized beside a routed cell can move that
# cell's points away from its old wires (the cause as far as the router's
# documentation and this stage's logs go; not proven). The signal nets of
# every cell that abuts a changed cell therefore lose their wires as well
# and are routed again from their new access points, and so does the net
# of each pin that the router has already named in a DRT-1231. Clock nets
# keep their wires, so that the tree stays as built: a clock pin beside a
# changed cell could still meet the error. The ECO stage of build_s16,
# with this in place, still stopped on u_scatter.buffer[2326]_reg/SI: the
# stage now also rips up the nets whose pins' preferred access points a new
# pin access moves (flow/top/access.tcl); on build_s17 it moved none.
# Pins as the database and DRT-1231 spell them, brackets escaped
set eco_access_pins [list {u_scatter.buffer\[867\]_reg/SI}]
proc rip_eco_neighbours {before pins} {
    set block [ord::get_db_block]
    set left_edge [dict create]
    set right_edge [dict create]
    set changed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        set y [$box yMin]
        dict set left_edge "$y [$box xMin]" $inst
        dict set right_edge "$y [$box xMax]" $inst
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [$master getName]} {
            lappend changed $inst
        }
    }
    set neighbours {}
    foreach inst $changed {
        set box [$inst getBBox]
        set y [$box yMin]
        foreach {edges x} [list $right_edge [$box xMin] $left_edge [$box xMax]] {
            if {[dict exists $edges "$y $x"]} {
                set other [dict get $edges "$y $x"]
                if {$other ni $changed && $other ni $neighbours} {
                    lappend neighbours $other
                }
            }
        }
    }
    set ripped 0
    set nets {}
    foreach inst $neighbours {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
                lappend nets $net
            }
        }
    }
    lappend nets {*}[pin_nets $pins]
    foreach net $nets {
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr ripped
    }
    puts "eco: [llength $neighbours] cells abut the [llength $changed] changed cells;\
          $ripped more nets ripped up, with those of [llength $pins] named pins"
}

# Legalize what the repair changed and route it globally
# A repair that changes no cell leaves the wires of the final stage as they
# are: the detailed router would otherwise run its first pass over the whole
# top (35 minutes and 1,009 violations on the fifth top) for nothing. The
# pin access runs after the global route: run between its incremental start
# and end, it made the global router take every net again, and every wire
# went.
if {[eco_snapshot] eq $before} {
    global_route -end_incremental
    puts "eco: no cell added, resized or moved; the final stage's wires stand"
} else {
    eco_legalize_and_rip $before $eco_max_cell_pct
    rip_eco_neighbours $before $eco_access_pins
    global_route -end_incremental -congestion_report_file $level_dir/reports/8_eco_congestion.rpt
    rip_moved_access_points $access_before
}
write_checkpoint 8_eco_unrouted.odb
