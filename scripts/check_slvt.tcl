# SLVT share of a level

# Usage: openroad -exit scripts/check_slvt.tcl with CHECK_DB set to a placed or
# later database. Counts standard cells by threshold flavour, leaving out taps,
# fill and decap, and fails above the specification's 32%. The base keeps 25%
# so that the timing ECO has room under the cap.
set limit_pct 32.0
set base_pct 25.0
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Count cells by flavour, as the stages' guard does
source [file join [file dirname [info script]] .. flow common slvt.tcl]
set counts [slvt_counts $block]
set other [dict get $counts other]
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + $other}]
if {$total == 0} {
    puts "FAIL slvt: no standard cell found in $::env(CHECK_DB)"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt: %s: %d cells, R %d, L %d, SL %d, other %d" $::env(CHECK_DB) $total \
          [dict get $counts R] [dict get $counts L] [dict get $counts SL] $other]

# Judge the share
if {$share > $limit_pct} {
    puts [format "FAIL slvt: %.1f%% of cells, limit %.0f%%" $share $limit_pct]
    exit 1
}
if {$share > $base_pct} {
    puts [format "PASS slvt: %.1f%% of cells, over the base budget of %.0f%%, limit %.0f%%" $share $base_pct $limit_pct]
} else {
    puts [format "PASS slvt: %.1f%% of cells, base budget %.0f%%, limit %.0f%%" $share $base_pct $limit_pct]
}
