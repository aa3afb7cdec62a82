# sce_top ECO stage, second session: detailed route, fill and extraction

# Reads the database that flow/top/8_eco.tcl leaves after its global route
# (8_eco_unrouted.odb). ECO_ACCESS_PINS names a file of pins, one a line,
# on which an earlier session of this script stopped with DRT-1231 (a pin
# without an access point): their nets lose their wires as well and are
# routed again (flow/top/route_eco.sh).
source flow/common/open.tcl
source flow/common/markers.tcl
source flow/common/extract.tcl
source flow/common/eco.tcl
source flow/top/engine_ports.tcl
source flow/top/access.tcl
set ::clock_tree_built 1
open_checkpoint $level_dir/8_eco_unrouted.odb
read_engine_views
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers

set pins {}
if {[info exists ::env(ECO_ACCESS_PINS)] && $::env(ECO_ACCESS_PINS) ne ""} {
    set file [open $::env(ECO_ACCESS_PINS)]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} {
            lappend pins [string trim $line]
        }
    }
    close $file
}
set ripped 0
foreach net [pin_nets $pins] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
    }
}
puts "eco: [llength $pins] pins named by DRT-1231 in earlier sessions; $ripped of their nets ripped up"

# From the second pin named by DRT-1231 on, route the whole top from the guides
# On build_s16 and build_s17 the error named the SI pin of a scan flop in
# the column of u_scatter.buffer registers at x = 196.1 um, each time on a
# net whose wire the final stage had left, and build_s17's first session
# stopped on another such pin than build_s16's. The top's detailed route
# from the guides (6_route) met no such error on the same cells. From the
# second named pin on, every net therefore loses its wires, and the router
# takes the whole top from the guides of the final stage's and the ECO's
# global routes.
if {[llength $pins] >= 2} {
    set ripped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr ripped
    }
    puts "eco: [llength $pins] pins named by DRT-1231; every net's wires ripped up ($ripped nets)"
}

# Route only when a net lacks its wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets without wires"
if {$unrouted} {
    route_in_detail 8_eco
} else {
    puts "eco: every net has its wires; the final stage's routes stand"
}
fill_rows $final_fill_cells
check_slvt_share $place_slvt_budget

# Write the database, the DEF and the netlist, extract and report
close_routed_stage 8_eco
