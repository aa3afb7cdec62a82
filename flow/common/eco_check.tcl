# Held route and the check of its rerouted nets, in a session of its own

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

# Held route with the check, replacing eco_route of flow/common/eco.tcl
# On the engine of build_s16 the checker's marker lay between the rerouted
# net _21663_ and a net held in the first round (net14278); routed again
# with it in a second round, the latter stopped the router at once with
# DRT-0218 (its guides covered none of its pins), so a net held once is not
# routed again in this session. A later round routes again only the
# rerouted nets that the markers name, and each marker's box, grown by one
# track pitch of its layer, stands on that layer as the shape of a special
# net of its own for the round. The router did not see a block obstruction
# made in the same session (the same route came back in five rounds), and
# did see the special net (the engine's second round came back clean).
set ::eco_held_rounds 5
proc eco_route {stage} {
    global level_dir
    if {!([info exists ::eco_route_held] && $::eco_route_held)} {
        global_route -end_incremental -congestion_report_file $level_dir/reports/${stage}_congestion.rpt
        route_in_detail $stage
        return
    }
    global_route -end_incremental
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set bins [changed_cell_bins $::eco_changed]
    set keepouts {}
    for {set round 1} {1} {incr round} {
        set name [expr {$round == 1 ? $stage : "${stage}_held$round"}]
        set routed [eco_route_held_once $name $bins]
        set bins [dict create]
        foreach keepout $keepouts {
            odb::dbNet_destroy $keepout
        }
        set keepouts {}
        set markers [check_rerouted $name $routed]
        if {![llength $markers]} {
            puts "eco: round $round of the held route: the router's checker finds no marker at\
                  [llength $routed] rerouted nets"
            return
        }
        if {$round >= $::eco_held_rounds} {
            error "eco: [llength $markers] markers at the rerouted nets after $round rounds of the held route"
        }
        set names {}
        foreach net $routed {
            lappend names [$net getName]
        }
        set ripped {}
        foreach marker $markers {
            lassign $marker type layer_name x0 y0 x1 y1 sources
            foreach {match net_name} [regexp -all -inline {net:(\S+)} $sources] {
                if {$net_name ni $names || $net_name in $ripped} continue
                set net [$block findNet $net_name]
                odb::dbWire_destroy [$net getWire]
                lappend ripped $net_name
                puts "eco: $net_name routed again for a checker marker"
            }
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                error "eco: marker layer $layer_name is not in the technology"
            }
            set grow [$layer getPitch]
            set box [list [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
                         [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
            set keepout [odb::dbNet_create $block eco_keepout_[llength $keepouts]]
            $keepout setSpecial
            set swire [odb::dbSWire_create $keepout ROUTED]
            odb::dbSBox_create $swire $layer {*}$box NONE
            lappend keepouts $keepout
            puts "eco: keep-out on $layer_name at $box for the next round"
        }
    }
}
