# sce_engine threshold swap on the ECO database: drivers of slow data nets

# The ECO stage's slew repair (flow/engine/8_eco.tcl) left 3 pins over the
# 320 ps limit at SS on g_slot[0].u_tile.wdata[118] (place5755/A 352.6 ps,
# u_fill.word[118]_reg/D and _38152_/Y 335.9 ps), although it repaired at
# SS with a 10% margin: the repair judges a net by the resizer's own wire
# estimate, and this net, 55 um from an OAI21x1 to a buffer, carries
# 19.3 fF of extracted wire. On the extracted wires, the driver's SLVT
# flavour took place5755/A from 352.6 to 262.9 ps at SS (one trial on the
# ECO database), with setup and hold as before.
#
# This stage reads the ECO stage's database and SPEF, and gives each data
# net whose slowest pin at SS is over the limit less the margin a driver of
# the SLVT flavour of its cell. The flavours share footprint and pins, so
# no cell moves and no wire changes; the stage writes the database, DEF and
# netlist, and extracts again for its report. A driver that is already SLVT
# or a net without a cell driver stops the stage, since only rerouting or a
# new buffer could serve it.
source flow/common/open.tcl
source flow/common/extract.tcl
set ::clock_tree_built 1
open_checkpoint $level_dir/8_eco.odb
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
    read_spef -corner $corner $level_dir/8_eco.spef
}
report_stage 9_swap_before

# The specification's data slew limit at SS, and the margin kept under it
set swap_slew_limit 320.0
set swap_slew_margin_pct 10.0
set threshold [expr {$swap_slew_limit * (1.0 - $swap_slew_margin_pct / 100.0)}]

# get_property reads a pin's worst slew over the session's corners (SS and
# FF), which is the SS figure
set block [ord::get_db_block]
set swaps {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst <= $threshold} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "swap: [$net getName] reaches $worst ps at $worst_pin and has no cell driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
        error "swap: [$inst getName] ($master) drives [$net getName] at $worst ps and has no faster flavour"
    }
    lappend swaps $inst ${stem}SL $master [$net getName] $worst_pin $worst
}
foreach {inst faster master net pin worst} $swaps {
    $inst swapMaster [[ord::get_db] findMaster $faster]
    puts [format "swap: %s from %s to %s, net %s, %s at %.1f ps (SS)" \
              [$inst getName] $master $faster $net $pin $worst]
}
puts [format "swap: %d drivers swapped for data slew over %.1f ps" [expr {[llength $swaps] / 6}] $threshold]
check_slvt_share $place_slvt_budget

# Write the database, the DEF and the netlist, extract and report
close_routed_stage 9_swap
