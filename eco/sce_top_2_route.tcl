# sce_top timing ECO round 2, route sessions: held route, fill and extraction

# Reads the database that eco/sce_top_2.tcl wrote after its edits, with the
# changed nets' wires ripped, and the changed cells and the timing before
# the round from its 9_eco2_edited.tcl. ECO_RIP_NETS names a file of nets,
# one a line, that the router's checker named in markers of an earlier
# session: they lose their wires as well, so that the nets on both sides of
# a marker are routed together, each a regular net to the router. A
# session whose checker finds markers writes their nets to
# ECO_MARKER_NETS and stops; eco/sce_top_2.sh then runs another.
source flow/common/open.tcl
source flow/common/markers.tcl
source flow/common/extract.tcl
source flow/common/eco.tcl
source flow/common/eco_check.tcl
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
source $level_dir/reports/9_eco2_edited.tcl
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
adjust_routing_layers
set block [ord::get_db_block]

# Rip the nets of earlier sessions' markers
set rip {}
if {[info exists ::env(ECO_RIP_NETS)] && [file exists $::env(ECO_RIP_NETS)]} {
    set file [open $::env(ECO_RIP_NETS)]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} {
            lappend rip [string trim $line]
        }
    }
    close $file
}
foreach name $rip {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name to rip"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $rip] nets of earlier sessions' markers ripped up"

# Route the change with every other wire held, or the whole top
# The full route sweeps the whole top however small the change: 1 h 27 min
# on 6 threads for 2 resized cells on build_s12, and on build_s17 it moved
# setup by -15 to +5 ps and FF hold by -5 ps on paths that the round never
# touched. Held routing served changes spread thinly over a block and
# failed on dense clusters of new cells (runs/eco_route.rst), so it takes
# up to 20 changed cells.
set held_route_cells 20
set ::eco_changed {}
foreach name $changed_cells {
    lappend ::eco_changed [$block findInst $name]
}
if {[llength $::eco_changed] > $held_route_cells} {
    global_route -congestion_report_file $level_dir/reports/9_eco2_congestion.rpt
    route_in_detail 9_eco2
} else {
    set routed [eco_route_held_once 9_eco2 [changed_cell_bins $::eco_changed]]
    set markers [check_rerouted 9_eco2 $routed]
    if {[llength $markers]} {
        set names {}
        foreach marker $markers {
            foreach {match name} [regexp -all -inline {net:(\S+)} [lindex $marker 6]] {
                if {$name ni $names} {
                    lappend names $name
                }
            }
        }
        set file [open $::env(ECO_MARKER_NETS) w]
        puts $file [join $names \n]
        close $file
        error "eco: [llength $markers] markers at the rerouted nets; their nets [join $names {, }] are routed\
               again in the next session"
    }
    puts "eco: the router's checker finds no marker at [llength $routed] rerouted nets"
}
fill_rows $final_fill_cells
check_slvt_share $eco_slvt_limit

# Write, extract and judge the round on its own wires
close_routed_stage 9_eco2
set timing_after [eco_timing]
report_eco_timing 9_eco2 $timing_before $timing_after
check_eco_hold $timing_before $timing_after $eco_hold_margin
