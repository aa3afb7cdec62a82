# sce_top timing repair and detailed placement

source flow/common/open.tcl
source flow/top/engine_ports.tcl
open_checkpoint $level_dir/4_1_gplace.odb
read_engine_views

# Spread the tie cells
foreach tie [list $synth_tie_low $synth_tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# Buffer the ports that meet a cell directly (the stitched scan ports)
buffer_bare_ports [lindex $synth_buffer 0] $cts_clock_ports

# Repair slew, capacitance and fanout
# repair_design leaves nets under case analysis alone, so the test controls,
# which reach every scan flop and reset bypass, are released while it runs.
# The flow times function mode, which holds them at 0.
estimate_parasitics -placement
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
report_stage 4_place_design

# Repair setup in RVT and LVT first
set_dont_use $place_slvt_cells
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -max_utilization $place_max_utilization
report_stage 4_place_rl

# Let SLVT take the paths still failing
unset_dont_use $place_slvt_cells
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -max_utilization $place_max_utilization

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Check supplies of the placed cells
global_connect
check_supplies

# Find the hub and the strip from the notch's obstruction
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch [[lindex [$block getObstructions] 0] getBBox]
set notch_x [$notch xMin]
set notch_y [$notch yMin]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] != $notch_x || [$box yMin] != $notch_y} {
        error "place: obstruction at [$box xMin] [$box yMin] is not the notch"
    }
}
set strip_top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $notch_x} { set strip_top [expr {max($strip_top, [$box yMax])}] }
}

# Report utilization of the hub and the strip
set row_area [dict create hub 0.0 strip 0.0]
set cell_area [dict create hub 0.0 strip 0.0]
foreach row [$block getRows] {
    set box [$row getBBox]
    set region [expr {[$box xMin] >= $notch_x ? "strip" : "hub"}]
    dict set row_area $region [expr {[dict get $row_area $region] + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    lassign [$inst getLocation] x y
    set region [expr {$x >= $notch_x ? "strip" : "hub"}]
    dict set cell_area $region [expr {[dict get $cell_area $region] + double([$master getWidth]) * [$master getHeight]}]
}
set report [open $level_dir/reports/4_place_regions.txt w]
foreach region {hub strip} {
    set line [format "%s utilization_pct %.1f cell_area_um2 %.0f row_area_um2 %.0f" $region \
        [expr {100.0 * [dict get $cell_area $region] / [dict get $row_area $region]}] \
        [expr {[dict get $cell_area $region] / $dbu / $dbu}] [expr {[dict get $row_area $region] / $dbu / $dbu}]]
    puts "place: $line"
    puts $report $line
}

# Report where each engine's port stages landed
# The far engines' stages belong in the strip, right under their pins.
set distances {}
set in_strip {}
dict for {flop claim} [port_stages] {
    lassign $claim engine pin_x pin_y
    set engine [string map {\\ {}} [$engine getName]]
    lassign [$flop getLocation] x y
    dict lappend distances $engine [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    dict incr in_strip $engine [expr {$x >= $notch_x && $y < $strip_top}]
}
foreach engine [lsort -dictionary [dict keys $distances]] {
    set sorted [lsort -real [dict get $distances $engine]]
    set line [format "%s port_stages %d in_strip %d median_um %.1f max_um %.1f" $engine [llength $sorted] \
        [dict get $in_strip $engine] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
    puts "place: $line"
    puts $report $line
}
close $report

# Report on parasitics of the legalized placement
estimate_parasitics -placement
report_stage 4_place
check_slvt_share $place_slvt_budget
write_checkpoint 4_place.odb
write_def $level_dir/4_place.def
