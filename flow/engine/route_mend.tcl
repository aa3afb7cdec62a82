# sce_engine: markers that the detailed router leaves

# The fourth run's detailed route ended after 3 h 12 min with 2 markers at
# one place: psum_write_data[210] against the partial-sum SRAM's obstruction
# on M4 (Metal Spacing and end-of-line spacing, 3 nm). Each net that the
# report names loses its wires and is routed again on its guides, for a few
# rounds, and the stage still fails if a marker remains.
proc marker_nets {report} {
    set file [open $report]
    set names {}
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            lappend names $name
        }
    }
    close $file
    return [lsort -unique $names]
}
proc mend_route {report rounds violations} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
        set names [marker_nets $report]
        if {![llength $names]} {
            error "route: $violations violations but no net named in $report"
        }
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "route: net $name of $report not found"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "route: round $round routes [llength $names] nets again: [join $names { }]"
        detailed_route -output_drc $report -verbose 1
        set violations [detailed_route_num_drvs]
        puts "route: $violations violations after round $round"
    }
    return $violations
}
