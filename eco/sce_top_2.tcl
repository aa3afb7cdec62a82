# sce_top timing ECO round 2: loads past repair buffers and stronger cells

# The first session: the edits. eco/sce_top_2_route.tcl routes them.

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

# Write the edited database; eco/sce_top_2_route.tcl routes it
# The held route's second round in the same session stopped the process on
# build_s17 with DRT-0049 (initTrackCoords invalid routing direction), and
# a route of the whole top after one held round in the same session with
# a segmentation fault in dbITerm::setAccessPoint. Each held route
# therefore runs in a session of its own (eco/sce_top_2.sh), which reads
# this database, the changed cells and the timing before the round.
write_db $level_dir/9_eco2_edited.odb
set file [open $level_dir/reports/9_eco2_edited.tcl w]
puts $file "# Written by eco/sce_top_2.tcl"
puts $file [list set timing_before $timing_before]
puts $file [list set changed_cells [lmap inst $::eco_changed {$inst getName}]]
close $file
