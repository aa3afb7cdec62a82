# Markers that the detailed router left, from its report

# Each marker in the report is one 'violation type:' line followed by its
# sources and box. A report that is missing, or a marker without a box, stops
# the stage.
proc read_markers {report} {
    if {![file exists $report]} {
        error "route: marker report $report is missing"
    }
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set markers {}
    set type ""
    set sources ""
    foreach line $lines {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set sources ""
            continue
        }
        if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
        if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
            if {$type eq ""} {
                error "route: box without a type in $report: $line"
            }
            lappend markers [list $type $layer $x0 $y0 $x1 $y1 $sources]
            set type ""
            continue
        }
        if {[string trim $line] ne ""} {
            error "route: unparsed line in $report: $line"
        }
    }
    if {$type ne ""} {
        error "route: marker '$type' without a box in $report"
    }
    return $markers
}

# Write the markers one a line to a file and to the log
proc list_markers {markers path {source "left by the detailed route"}} {
    set file [open $path w]
    foreach marker $markers {
        lassign $marker type layer x0 y0 x1 y1 sources
        set line [format "%s on %s at (%.3f, %.3f) - (%.3f, %.3f): %s" $type $layer $x0 $y0 $x1 $y1 $sources]
        puts $file $line
        puts "route: marker $line"
    }
    close $file
    puts "route: [llength $markers] markers $source"
}
