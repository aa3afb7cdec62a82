# sce_top hand-off views

# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
source flow/common/open.tcl
source flow/top/engine_ports.tcl
source flow/common/extract.tcl
set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
set source $::env(VIEW_SOURCE)
set views_dir $::env(VIEWS_DIR)
set ::clock_tree_built [expr {[file rootname $source] ni {4_place}}]
open_checkpoint $level_dir/$source
read_engine_views
file mkdir $views_dir

# Extract a routed source (7_final, 8_eco and the ECO rounds' 9_eco*),
# estimate a placed one
# The constraint sessions read the slow session's SPEF.
set spef $views_dir/${level}_[string tolower $corner].spef
if {![regexp {^(7_final|8_eco|9_eco[0-9]+)$} [file rootname $source]]} {
    estimate_parasitics -placement
} elseif {[info exists ::env(VIEW_MODE)]} {
    read_spef $spef
} else {
    extract_routed $spef
}

# Read the SDC again on these parasitics
# The port budgets start at the registers' mean clock arrival, which the SDC
# measures as it is read.
read_constraints

# Write the constraints of one mode and stop
# These sessions keep the port drivers, so that the SDC is sign-off's own.
if {[info exists ::env(VIEW_MODE)]} {
    set sdc $views_dir/${level}_$::env(VIEW_MODE).sdc
    write_sdc -no_timestamp -digits 3 $sdc
    puts "views: wrote $sdc"
    exit
}

# The chip's tree supplies the source latency, so the model carries none.
set_clock_latency -source 0 [all_clocks]
set view_name ${level}_[string tolower $corner]
write_timing_model -library_name $view_name -cell_name $level $views_dir/$view_name.lib
puts "views: wrote $views_dir/$view_name.lib"
if {$corner ne "SS"} {
    exit
}

# Write the netlist without fill and taps
set netlist $views_dir/$level.v
write_verilog -remove_cells {FILLER* TAPCELL*} $netlist
puts "views: wrote $netlist"

# Find the notch, the obstruction box at the die's top right corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notches {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
    if {[$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin]} continue
    lappend notches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set notches [lsort -unique $notches]
if {[llength $notches] != 1} {
    error "views: expected one notch box at the top right corner, found [llength $notches]: $notches"
}
set notch [lmap value [lindex $notches 0] { expr {$value / double($dbu)} }]
puts "views: notch from ([lindex $notch 0], [lindex $notch 1]) to ([lindex $notch 2], [lindex $notch 3])"

# Write the abstract, clip it to the L and check it
# The bloated obstructions cover the whole die on every layer, the notch too.
set abstract $::env(ABSTRACT_LEF)
set lef $views_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $abstract
puts [exec python3 flow/top/outline.py clip $abstract $lef.part --notch {*}$notch 2>@1]
puts [exec python3 flow/top/outline.py check $lef.part --notch {*}$notch 2>@1]
file rename -force $lef.part $lef
puts "views: wrote $lef"
