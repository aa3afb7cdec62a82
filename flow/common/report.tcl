# Timing of one mode on a placed or routed checkpoint

source flow/common/open.tcl
source flow/common/extract.tcl
set mode $::env(SIGNOFF_MODE)
set source $::env(REPORT_SOURCE)

# Propagate the clock of a checkpoint with a tree
# The SDC then budgets the ports from the registers' mean arrival.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
open_checkpoint $level_dir/$source
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CLOCK_WIRE_LAYERS)]} {
        set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
    }
}

# Extract a routed checkpoint, estimate a placed one
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
    extract_routed $level_dir/reports/[file rootname $source]_$mode.spef
} else {
    estimate_parasitics -placement
}

# Summarize, then list the worst endpoints and paths
set stage [file rootname $source]_$mode
if {[info exists ::env(REPORT_NAME)]} {
    set stage $::env(REPORT_NAME)
}
report_stage $stage
if {$::clock_tree_built} {
    report_corners $stage
    report_clock_tree $stage
    foreach corner [sta::scenes] {
        puts [format "report: %s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
    }
}
set paths $level_dir/reports/${stage}_paths.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
puts "report: worst paths in $paths"
