# sce_engine ECO on the routed database: clock drivers and data slew

# The routed engine's sign-off read 66.8 ps of clock slew at TT on 3 of
# 6,515 clock pins (limit 60 ps), all on one leaf whose 16 flops span 93 um
# (runs/sce_engine_signoff.rst, third run). Each clock driver with a sink
# over the limit less a margin, at TT on extracted wires, takes the SLVT
# flavour of its cell, which has the same footprint and pins, so no cell
# moves and no wire changes. A driver already in SLVT stops the stage.
# On the third routed engine this took the 93 um leaf from 66.8 to 64.3 ps,
# still over the limit: that leaf needs splitting, an ECO with rerouting.
# The wires are read from the final stage's SPEF. Extracting before the
# database is written dropped the router's patches from it, and they went
# missing from the GDS (7 wires and vias on M2), so this stage extracts only
# after writing.
# The session holds TT for the clock drivers and SS for the data slew
# repair (see below); the clock part reads its slews at TT alone.
source flow/common/open.tcl
source flow/common/markers.tcl
source flow/common/extract.tcl
source flow/common/eco.tcl
source flow/common/eco_check.tcl
source flow/common/swap.tcl
set ::clock_tree_built 1
set flow_corners {TT SS}
open_checkpoint $level_dir/7_final.odb
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
    read_spef -corner $corner $level_dir/7_final.spef
}

# Worst slew of a pin in one corner, in ps
# get_property reads the worst over every corner, so the corner's own
# figure is read from report_slews, whose line is
# "PIN ^ RISE_MIN:RISE_MAX v FALL_MIN:FALL_MAX"; any other line stops.
proc corner_slew_max {pin corner} {
    sta::redirect_string_begin
    report_slews -corner $corner $pin
    set text [sta::redirect_string_end]
    set number {(-?[0-9]+(?:\.[0-9]+)?)}
    if {![regexp "\\^ $number:$number v $number:$number" $text -> rise_min rise_max fall_min fall_max]} {
        error "eco: no slew for [get_full_name $pin] at $corner in: $text"
    }
    return [expr {max($rise_max, $fall_max)}]
}

set eco_slew_limit 60.0
set eco_slew_margin 3.0
set block [ord::get_db_block]
set swapped {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [corner_slew_max $pin TT])}]
    }
    if {$worst <= $eco_slew_limit - $eco_slew_margin} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
        error "eco: [$inst getName] ($master) drives [$net getName] at $worst ps and has no faster flavour"
    }
    set faster [[ord::get_db] findMaster ${stem}SL]
    $inst swapMaster $faster
    lappend swapped [$inst getName] $master $worst
}
foreach {name master worst} $swapped {
    puts [format "eco: %s from %s to its SLVT flavour, sink slew %.1f ps at TT" $name $master $worst]
}
puts "eco: [expr {[llength $swapped] / 3}] clock drivers swapped"

# Report the slowest register or macro clock pin at TT after the swap
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [corner_slew_max $pin TT]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
puts [format "eco: slowest clock pin %s at %.1f ps at TT" $worst_pin $worst]

# Repair data slew on the routed wires
# The fifth run's sign-off read 12 pins over 320 ps at SS (worst 484 ps),
# all on tile write-data nets of 55 to 98 um behind small drivers, which
# the global-route stage leaves (a second repair there cost setup). The
# first round repaired at TT, 20% under the limit, and left 4 of them at
# 337 to 356 ps at SS, where these pins read 19 to 55% more slew than at
# TT (runs/sce_engine_signoff.rst, fifth run). The repair now reads the
# worst of TT and SS, which is SS, and aims 10% under the limit. Fillers
# come out first, the test controls are released as at global route, and
# only the nets of added or resized cells are routed again.
# Each such round reroutes the whole block in the detailed router (2 h 47 min
# for 12 buffers in the fifth run), so the drivers of slow nets first take
# their SLVT flavour in place, as the threshold swap stage does; that served
# the fifth run's last slow net (352.6 to 262.9 ps). The repair then runs
# on what is left, and a repair that changes no cell leaves the final
# stage's wires as they are.
# Swaps cost nothing and take the 10% margin; a repair costs a reroute of
# the block, so it takes only nets within 3% of the limit (310.4 ps): the
# build of 69fe9c7 had one net at 300.3 ps behind an SLVT BUFx5, which a
# 10% repair would have buffered and rerouted the engine for.
set eco_swap_margin 10
set eco_slew_margin 3
set eco_cap_margin 3
set eco_max_cell_pct 3.0
set swapped [swap_slow_drivers eco 320.0 $eco_swap_margin 0]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
adjust_routing_layers
remove_fillers
global_route -start_incremental
set before [eco_snapshot]
# The repair judges slew on its own estimate of the routed nets (EST-0027),
# not on the extracted wires: after the swaps of the build of 69fe9c7 it
# found 2 slew violations where the extracted worst was 300.3 ps. It runs
# only when the extracted wires have a pin within its margin of the limit
# or a capacitance violation. A second pass of the swap reads the worst
# slew after the first.
swap_slow_drivers eco 320.0 $eco_swap_margin 0
set repair_slew [expr {320.0 * (1.0 - $eco_slew_margin / 100.0)}]
set cap_violations [sta::max_capacitance_violation_count]
puts [format "eco: worst data slew %.1f ps after %d swaps, repair above %.1f ps; %d capacitance violations" \
          $::swap_worst_slew $swapped $repair_slew $cap_violations]
if {$::swap_worst_slew > $repair_slew || $cap_violations > 0} {
    set test_controls [get_ports {test_mode scan_en}]
    unset_case_analysis $test_controls
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    set_case_analysis 0 $test_controls
}

# Nets of the route's last markers
# The router can end on a few markers that it meets again in every pass
# (2 on net _21663_ beside g_slot[0].u_tile.u_ram, passes 9 to 64 of the
# build of 69fe9c7). Their nets lose their wires and are routed again with
# every other wire held, which served 40 nets spread over the engine; the
# router's checker then reads the rerouted nets' boxes with every wire in
# place (flow/common/eco.tcl).
set marker_nets {}
foreach marker [read_markers $level_dir/reports/6_route_drc.rpt] {
    foreach {match name} [regexp -all -inline {net:(\S+)} [lindex $marker 6]] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "eco: marker net $name is not in the design"
        }
        if {$net ni $marker_nets} {
            lappend marker_nets $net
        }
    }
}

if {[eco_snapshot] ne $before} {
    eco_legalize_and_rip $before $eco_max_cell_pct
    eco_route 8_eco
} elseif {[llength $marker_nets]} {
    foreach net $marker_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: [$net getName] routed again for the route's markers"
    }
    set ::eco_changed {}
    set ::eco_route_held 1
    eco_route 8_eco
} else {
    global_route -end_incremental
    puts "eco: no cell added, resized or moved; the final stage's wires stand"
}
fill_rows $final_fill_cells
check_slvt_share $place_slvt_budget

# Write the database, the DEF and the netlist, extract and report
close_routed_stage 8_eco
