# Reading the router's marker report (flow/common/markers.tcl)
#
# markers_two.rpt is the report of the engine's fourth detailed route (two
# markers at one place); markers_unparsed.rpt has a line of a kind the reader does not know,
# markers_no_box.rpt a marker without a box, and the fourth case names no
# file. The first must read as two markers and each of the others must stop.
# Run: tclsh tests/cases/markers.tcl
set here [file dirname [info script]]
source [file join $here .. .. flow common markers.tcl]
set failed 0
set markers [read_markers [file join $here markers_two.rpt]]
if {[llength $markers] == 2 && [lindex $markers 0 1] eq "M4"} {
    puts "PASS markers_two.rpt reads as 2 markers on M4"
} else {
    puts "FAIL markers_two.rpt reads as: $markers"
    set failed 1
}
foreach case {markers_unparsed.rpt markers_no_box.rpt markers_missing.rpt} {
    if {[catch {read_markers [file join $here $case]} message]} {
        puts "PASS $case stops the reader: $message"
    } else {
        puts "FAIL $case was read"
        set failed 1
    }
}
exit $failed
