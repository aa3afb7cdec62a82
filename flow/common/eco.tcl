# ECO steps on a routed database

# Record each cell's master, place and status
proc eco_snapshot {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        dict set before [$inst getName] \
            [list [$master getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    return $before
}

# Legalize the added and resized cells and rip up their nets
# Every other cell is locked while the placer runs and gets its own status
# back after it. A round that changes more than max_pct of the cells stops.
proc eco_legalize_and_rip {before max_pct} {
    set block [ord::get_db_block]
    set changed {}
    set added 0
    set resized 0
    set base 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend changed $inst
            incr added
            continue
        }
        if {![string match TAPCELL* [$master getName]]} {
            incr base
        }
        if {[lindex [dict get $before $name] 0] ne [$master getName]} {
            lappend changed $inst
            incr resized
        } else {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    set moved 0
    dict for {name record} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $inst setPlacementStatus [lindex $record 3]
        if {[lrange $record 1 2] ne [$inst getLocation]} {
            if {$inst ni $changed} {
                lappend changed $inst
            }
            incr moved
        }
    }
    set ::eco_changed $changed
    set share [expr {100.0 * ($added + $resized) / max($base, 1)}]
    puts [format "eco: %d cells added, %d resized, %d moved by legalization, %.2f%% of %d cells" \
              $added $resized $moved $share $base]
    if {$share > $max_pct} {
        error [format "eco: %.2f%% of the cells changed, over the %.1f%% that one round may change" \
                   $share $max_pct]
    }

    set ripped {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || $net in $ripped} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend ripped $net
        }
    }
    puts "eco: [llength $ripped] nets ripped up"
}

# Route the ripped nets, with every other wire held if eco_route_held is 1
# Read from a checkpoint, the detailed router reroutes the whole block from
# the guides, however few nets changed: the engine's ECO stage spent 2 h 36
# min on 24 nets, and the top's first pass alone took 35 minutes. Held, every
# routed net is made special for the route: its wire is copied into special
# shapes, which both routers take as fixed, and set aside, so that they
# route only the nets without wires (the incremental global route that the
# repair began is ended first). The held nets' cell pins come off their nets
# as well: with special nets on cell pins the router crashed in writing its
# access points back (dbITerm::setAccessPoint), and the block's own pins
# stay on, since a pin without a net crashed its reader. Every wire on M1 to
# M3 that passes within 1 um of a changed cell is ripped instead, so that
# the router has room around the new pins. Held routing served 40 nets
# spread over the engine (0 markers in 17 minutes) but not the ECO stages'
# own changes, which it left with thousands of markers after the first pass
# (runs/eco_route.rst), so the stages route in full by default.
# The router counted 0 markers after the held route of the engine of
# build_s15, and sign-off's deck then found an M3 corner-to-corner spacing
# of 20 nm between the rerouted net and a held one. So once the held wires
# are back, the router's own checker reads the box of each rerouted net;
# the nets of every marker that it finds there lose their wires and are
# routed again, held as before, for up to eco_held_rounds rounds, and a
# marker left after the last round stops the stage.
set ::eco_held_rounds 3
proc eco_route {stage} {
    global level_dir
    if {!([info exists ::eco_route_held] && $::eco_route_held)} {
        global_route -end_incremental -congestion_report_file $level_dir/reports/${stage}_congestion.rpt
        route_in_detail $stage
        return
    }
    global_route -end_incremental
    set bins [changed_cell_bins $::eco_changed]
    for {set round 1} {1} {incr round} {
        set name [expr {$round == 1 ? $stage : "${stage}_held$round"}]
        set routed [eco_route_held_once $name $bins]
        set bins [dict create]
        set markers [check_rerouted $name $routed]
        if {![llength $markers]} {
            puts "eco: round $round of the held route: the router's checker finds no marker at\
                  [llength $routed] rerouted nets"
            return
        }
        if {$round >= $::eco_held_rounds} {
            error "eco: [llength $markers] markers at the rerouted nets after $round rounds of the held route"
        }
        set ripped 0
        foreach marker $markers {
            foreach {match net_name} [regexp -all -inline {net:(\S+)} [lindex $marker 6]] {
                set net [[ord::get_db_block] findNet $net_name]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
                puts "eco: $net_name routed again for a checker marker"
                incr ripped
            }
        }
        if {!$ripped} {
            error "eco: the checker's markers at the rerouted nets name no routed net"
        }
    }
}

# Bins of 5 um holding the boxes of the changed cells, grown by 1 um
proc changed_cell_bins {cells} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set bin [expr {5 * $dbu}]
    set margin [expr {round(1.0 * $dbu)}]
    set bins [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend bins "$bx $by" [list $x0 $y0 $x1 $y1]
            }
        }
    }
    return $bins
}

# One held route of every net without wires; returns the nets it routed
proc eco_route_held_once {stage bins} {
    global level_dir
    set block [ord::get_db_block]
    set bin [expr {5 * [$block getDbUnitsPerMicron]}]
    set held {}
    set pins {}
    set crossing 0
    set start [clock seconds]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set wire [$net getWire]
        set shapes [wire_shapes $wire]
        if {[shapes_cross $shapes $bins $bin]} {
            odb::dbWire_destroy $wire
            incr crossing
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            odb::dbSBox_create $swire {*}$shape NONE
        }
        $wire detach
        foreach iterm [$net getITerms] {
            lappend pins $iterm $net
            $iterm disconnect
        }
        $net setSpecial
        lappend held $net [$wire getId]
    }
    set open {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend open $net
        }
    }
    puts "eco: [expr {[llength $held] / 2}] routed nets held, $crossing more ripped where they cross\
          a changed cell, [llength $open] nets to route, in [expr {[clock seconds] - $start}] s"
    global_route -congestion_iterations 50 -congestion_report_file $level_dir/reports/${stage}_congestion.rpt

    # Drop the held nets' guides, which the detailed router would read as
    # guides of nets it cannot connect (DRT-0218)
    foreach {net id} $held {
        $net clearGuides
    }
    route_in_detail $stage
    foreach {net id} $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        [odb::dbWire_getWire $block $id] attach $net
    }
    foreach {term net} $pins {
        $term connect $net
    }
    puts "eco: [expr {[llength $held] / 2}] held wires restored"
    return $open
}

# The router's own check of the boxes of the rerouted nets, grown by 1 um,
# with every wire in place; returns the markers that name a rerouted net
# Markers that name none of them were there before and are listed only.
proc check_rerouted {stage nets} {
    global level_dir
    set block [ord::get_db_block]
    set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    set names {}
    set markers {}
    set others 0
    set index 0
    foreach net $nets {
        lappend names [$net getName]
    }
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            error "eco: [$net getName] has no wire after the held route"
        }
        set box [wire_box [$net getWire]]
        lassign $box x0 y0 x1 y1
        set report $level_dir/reports/${stage}_check_[incr index].rpt
        file delete -force $report
        drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                                 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] -output_file $report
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

# Bounding box of a wire's shapes in database units; a via counts as its
# origin
proc wire_box {wire} {
    set x0 {}
    foreach shape [wire_shapes $wire] {
        if {[llength $shape] == 5} {
            lassign $shape layer a0 b0 a1 b1
        } else {
            lassign $shape via a0 b0
            set a1 $a0
            set b1 $b0
        }
        if {$x0 eq {}} {
            lassign [list $a0 $b0 $a1 $b1] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, $a0)}]
        set y0 [expr {min($y0, $b0)}]
        set x1 [expr {max($x1, $a1)}]
        set y1 [expr {max($y1, $b1)}]
    }
    if {$x0 eq {}} {
        error "eco: a wire without shapes"
    }
    return [list $x0 $y0 $x1 $y1]
}

# Shapes of a wire as arguments of dbSBox_create: a layer and a rectangle,
# or a via and its origin
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set step [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathShape $step
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $paths
    return $shapes
}

# Whether a shape on M1 to M3, or a via between them, meets a box in the
# bins; a via counts as its origin
proc shapes_cross {shapes bins bin} {
    foreach shape $shapes {
        if {[llength $shape] == 5} {
            lassign $shape layer x0 y0 x1 y1
            if {[$layer getRoutingLevel] > 3} continue
        } else {
            lassign $shape via x0 y0
            if {[[$via getBottomLayer] getRoutingLevel] > 2} continue
            set x1 $x0
            set y1 $y0
        }
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $bins "$bx $by"]} continue
                foreach box [dict get $bins "$bx $by"] {
                    lassign $box a0 b0 a1 b1
                    if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# Route in detail and list the markers
# The router writes no report when it ends clean, so an empty one stands
# for that, and a missing one after markers stops the stage.
proc route_in_detail {stage {options {}}} {
    global level_dir
    set report $level_dir/reports/${stage}_drc.rpt
    file delete -force $report
    detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1 {*}$options
    set violations [detailed_route_num_drvs]
    puts "route: $violations violations after detailed routing"
    if {![file exists $report]} {
        if {$violations > 0} {
            error "route: $violations violations and no report $report"
        }
        close [open $report w]
    }
    set markers [read_markers $report]
    if {[llength $markers] != $violations} {
        error "route: the router counts $violations markers and its report [llength $markers]"
    }
    list_markers $markers $level_dir/reports/${stage}_markers.txt
}

# Fill every gap in the rows, in each threshold flavour
proc fill_rows {cells} {
    set fills {}
    foreach cell $cells {
        foreach vt {R L SL} {
            lappend fills [regsub {_R$} $cell _$vt]
        }
    }
    filler_placement $fills
    check_placement -verbose
    global_connect
    check_supplies
}
