# Check of a held route's rerouted nets, in a session of its own

# The router's own check of the boxes of the rerouted nets, grown by 1 um,
# with every wire in place; returns the markers that name a rerouted net
# Markers that name none of them were there before and are listed only.
# The checker keeps the router's design of the held route, in which the
# held nets are special wires: in the stage's own session it found nothing
# on the engine of build_s16, where a session of its own on the written
# database found the corner-spacing marker that sign-off's deck had found
# on build_s15. So the database is written and checked in a session of
# its own.
# This file is sourced after flow/common/eco.tcl and replaces the
# check_rerouted defined there, which runs the checker in the stage's own
# session; eco.tcl is an input of the routed stages of build_s16, so it
# stays as it was when they ran.
proc check_rerouted {stage nets} {
    global level_dir
    set block [ord::get_db_block]
    set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    set names {}
    set boxes {}
    set reports {}
    set index 0
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            error "eco: [$net getName] has no wire after the held route"
        }
        lappend names [$net getName]
        lassign [wire_box [$net getWire]] x0 y0 x1 y1
        set report [file normalize $level_dir/reports/${stage}_check_[incr index].rpt]
        file delete -force $report
        lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                           [expr {$x1 + $margin}] [expr {$y1 + $margin}]] $report
        lappend reports $report
    }
    set database [file normalize $level_dir/${stage}_check.odb]
    set script [file normalize $level_dir/reports/${stage}_check.tcl]
    set log [file normalize $level_dir/reports/${stage}_check.log]
    write_db $database
    set file [open $script w]
    puts $file "# Written by check_rerouted (flow/common/eco.tcl)"
    puts $file [list read_db $database]
    puts $file [list foreach {box report} $boxes {drt::check_drc -box $box -output_file $report}]
    close $file
    set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
    if {[catch {exec openroad -no_init -no_splash -exit -threads $threads $script >& $log} message]} {
        error "eco: the router's check of the rerouted nets failed ($log): $message"
    }
    file delete $database
    set markers {}
    set others 0
    foreach report $reports {
        if {![file exists $report]} {
            error "eco: the router's checker wrote no report $report"
        }
        foreach marker [read_markers $report] {
            set mine 0
            foreach {match name} [regexp -all -inline {net:(\S+)} [lindex $marker 6]] {
                if {$name in $names} {
                    set mine 1
                }
            }
            if {$mine} {
                if {$marker ni $markers} {
                    lappend markers $marker
                }
            } else {
                incr others
            }
        }
    }
    list_markers $markers $level_dir/reports/${stage}_check_markers.txt "at the rerouted nets, by the router's checker"
    puts "eco: the router's checker finds [llength $markers] markers at [llength $nets] rerouted nets\
          and $others elsewhere in their boxes"
    return $markers
}
