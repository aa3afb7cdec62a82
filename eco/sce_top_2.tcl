# sce_top timing ECO round 2: loads past repair buffers, stronger cells, routed again

source flow/common/open.tcl
source flow/common/markers.tcl
source flow/common/extract.tcl
source flow/common/eco.tcl
source flow/common/eco_check.tcl
source flow/top/engine_ports.tcl
source eco/round.tcl
source eco/path_cells.tcl
source eco/bypass.tcl

# Open round 1 on the engine's ECO views at the ECO period
# Round 1 changed no wire, so its SPEF is the base's extraction.
set eco_period 943.4
open_eco_source 9_eco1
read_engine_views
check_eco_period $eco_period
set timing_before [eco_timing]
report_stage 9_eco2_before
report_corners 9_eco2_before

# Size up cells of the failing paths
# This takes what threshold swaps could not reach: on the seventh top, the
# path from load_tvalid to load_tready_reg, SLVT from end to end, still at
# -11.0 ps after round 1. Each change is judged on the base's wires, and
# hold keeps the ECO stage's margin as in round 1. The resizer's own setup
# repair is not used: on a routed database read from disk it stopped with
# RSZ-0074, since it builds its wires from global routes that the database
# does not hold for every net.
# The target is 5 ps over the miss that sign-off reads alone: round 1 of the
# build_s12 run read unload_tready to u_unload.u_front_gate.u_icg/ENA at
# +3.2 ps and sign-off at -2.3 ps. The port budgets count from the
# register nearest the mean clock arrival (/opt/signoff/sdc.tcl); sign-off
# chooses it at one corner, the round with both corners loaded, and the two
# registers' late arrivals at SS stood 5.6 ps apart (594.3 against 599.9 ps),
# both within about 1 ps of the mean midway between early and late.
set eco_setup_target 11.0
set eco_max_cell_pct 3.0
set eco_slvt_limit 32.0
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
adjust_routing_layers
remove_fillers
global_route -start_incremental
set before [eco_snapshot]

# Move loads past the repair buffers on the failing paths
# On build_s17 round 1 left unload_tready to u_unload.u_front_gate.u_icg/ENA
# at -11.3 ps, and every master that round 2 tried on it gained 0.3 ps at
# most. The path ran from the AND3 _34747_ at (38.1, 62.1) through the
# placement stage's repair buffers place12650 and place12634, 16 um to the
# north and back (41 ps with their wires), to the OR3 _47999_ at
# (37.2, 62.9) beside it; the buffers serve six other loads up there. The
# frozen logic allows buffers to differ, so the OR3's input is taken from
# the AND3's own net: a reconnection that adds, resizes and moves no cell.
set bypassed [bypass_path_buffers $eco_setup_target $eco_hold_margin 4]

# Size up cells of what is left
set max_cells [expr {int($eco_max_cell_pct / 100.0 * [eco_placed_cells])}]
improve_failing_paths $eco_setup_target $eco_hold_margin $max_cells stronger_cells 0

# Legalize, rip the nets whose pins changed, and count what changed
eco_legalize_and_rip $before $eco_max_cell_pct
rip_abutting_nets $before
report_eco_cells 9_eco2 $before $eco_max_cell_pct
set block [ord::get_db_block]
set file [open $level_dir/reports/9_eco2_moved_pins.txt w]
puts $file "# Loads moved past buffers by eco/sce_top_2.tcl: pin, old net, new net"
foreach move $bypassed {
    lassign $move inst pin old new
    puts $file "[$inst getName]/$pin $old $new"
    foreach name [list $old $new] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "eco: $name ripped up, its pins changed"
        }
    }
}
close $file

# Keep the edited database for a route from the guides in a session of its own
# The held route's second round stopped the process on build_s17 with
# DRT-0049 (initTrackCoords invalid routing direction), which no catch
# sees. eco/sce_top_2.sh then routes this database in full
# (eco/sce_top_2_full.tcl), with the timing before the round read back
# from 9_eco2_timing_before.tcl.
write_db $level_dir/9_eco2_edited.odb
set file [open $level_dir/reports/9_eco2_timing_before.tcl w]
puts $file [list set timing_before $timing_before]
close $file
set flag [open $level_dir/9_eco2_routing.flag w]
close $flag

# Route the change with every other wire held, or the whole top
# The full route sweeps the whole top however small the change: 1 h 27 min
# on 6 threads for 2 resized cells on build_s12. Held routing served changes
# spread thinly over a block and failed on dense clusters of new cells
# (runs/eco_route.rst), so it takes up to 20 changed cells, and the whole
# top is routed again if the router or its checker still finds a marker at
# the rerouted nets after the held rounds (flow/common/eco.tcl).
set held_route_cells 20
# One held round, then the route from the guides: the held route's second
# round, with its keep-outs, stopped the process on build_s17 (DRT-0049).
set ::eco_held_rounds 1
if {[llength $::eco_changed] == 0 && [llength $bypassed] == 0} {
    global_route -end_incremental
    puts "eco: no cell or pin changed; round 1's wires stand"
} else {
    set ::eco_route_held [expr {[llength $::eco_changed] <= $held_route_cells}]
    if {!$::eco_route_held} {
        eco_route 9_eco2
    } elseif {[catch {eco_route 9_eco2} message] || [detailed_route_num_drvs] > 0} {
        if {[info exists message] && $message ne ""} {
            puts "eco: the held route stopped: $message"
        }
        puts "eco: markers after the held route, so the whole top is routed again"
        global_route -congestion_report_file $level_dir/reports/9_eco2_congestion.rpt
        route_in_detail 9_eco2
    }
}
file delete $level_dir/9_eco2_routing.flag
fill_rows $final_fill_cells
check_slvt_share $eco_slvt_limit

# Write, extract and judge the round on its own wires
close_routed_stage 9_eco2
set timing_after [eco_timing]
report_eco_timing 9_eco2 $timing_before $timing_after
check_eco_hold $timing_before $timing_after $eco_hold_margin
