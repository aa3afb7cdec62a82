# sce_top scan insertion and global placement

source flow/common/open.tcl
source flow/common/scan.tcl
source flow/top/engine_ports.tcl
open_checkpoint $level_dir/3_pdn.odb
read_engine_views

# Swap flops for scan flops
swap_scan_flops scan_en $scan_skip_patterns
global_connect

# Hold the far engines' port stages in the strip
# The flops that drive a far engine's inputs or take its outputs go right
# under its pins, fixed while the rest is placed around them. They stand in
# the strip's top rows, spread over four rows by pin order, and are freed
# again for legalization once global placement is done. A flop that serves
# more than one engine, such as the merged engine reset, is left free.
set block [ord::get_db_block]
set notch [[lindex [$block getObstructions] 0] getBBox]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set claims [port_stages]
set pinned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sce_engine"} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$notch xMin]} continue
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] && [$row_box xMin] >= [$notch xMin]} { lappend rows [$row_box yMin] }
    }
    set rows [lrange [lsort -integer -decreasing -unique $rows] 0 3]
    set targets {}
    dict for {flop claim} $claims {
        if {[lindex $claim 0] eq $inst} { lappend targets $flop [lindex $claim 1] }
    }
    set index 0
    foreach {flop pin_x} [lsort -stride 2 -index 1 -integer $targets] {
        set x [expr {$site_width * ($pin_x / $site_width)}]
        $flop setLocation $x [lindex $rows [expr {$index % [llength $rows]}]]
        $flop setPlacementStatus FIRM
        lappend pinned $flop
        incr index
    }
    puts "place: [string map {\\ {}} [$inst getName]] has $index port-stage flops in the strip"
}

# Place globally, driven by timing
# Partitions and SRAMs stay where the floorplan fixed them.
global_placement -timing_driven -density $place_density
foreach flop $pinned { $flop setPlacementStatus PLACED }

# Stitch the top's chains by location
stitch_scan_chains $scan_domains $scan_first_stage_patterns $scan_band $scan_max_length \
    $level_dir/scan_chains.txt

check_constraints
report_stage 4_1_gplace
write_checkpoint 4_1_gplace.odb
