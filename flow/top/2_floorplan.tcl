# sce_top floorplan

source flow/common/open.tcl
source flow/top/engine_ports.tcl
open_checkpoint $level_dir/1_synth.v
read_engine_views
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Size the legs from the partition
set engine_master [[ord::get_db] findMaster sce_engine]
set engine_width [um [$engine_master getWidth]]
set engine_height [um [$engine_master getHeight]]
set channel $floorplan_channel
lassign $floorplan_leg_margin leg_margin_x leg_margin_y
set strip $floorplan_strip
set leg_width [expr {2 * $engine_width + $channel + 2 * $leg_margin_x}]
set leg_height [expr {$engine_height + 2 * $leg_margin_y}]

# Round the die up to 0.54 um, the common multiple of site width and row height.
set die_width [expr {ceil(2 * $leg_width / 0.54) * 0.54}]
set die_height [expr {ceil(($strip + 2 * $leg_height) / 0.54) * 0.54}]
set notch_x [expr {$die_width - $leg_width}]
set notch_y [expr {$die_height - $leg_height}]
puts [format "floorplan: partition %.2f x %.2f um, channel %.1f um, leg %.2f x %.2f um" \
    $engine_width $engine_height $channel $leg_width $leg_height]
puts [format "floorplan: die %.2f x %.2f um, notch from (%.2f, %.2f)" $die_width $die_height $notch_x $notch_y]

# Create the die and core
set core_margin $floorplan_margin
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_tracks_script
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers

# Keep rows only in the hub and the strip
set hub [list $core_margin $core_margin $notch_x $notch_y]
set strip_box [list $notch_x $core_margin [expr {$die_width - $core_margin}] $strip]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [um [$box yMin]]
    set row_top [um [$box yMax]]
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach area [list $hub $strip_box] {
        lassign $area x0 y0 x1 y1
        if {$row_y < $y0 || $row_top > $y1} continue
        set sites [expr {int(floor(($x1 - $x0) / 0.054 + 1e-6))}]
        set first [expr {int(ceil($x0 / 0.054 - 1e-6))}]
        odb::dbRow_create $block ${name}_[lsearch [list $hub $strip_box] $area] $site \
            [expr {$first * [dbu 0.054]}] [$box yMin] $orient HORIZONTAL $sites [dbu 0.054]
    }
}

# Block the notch on every layer
set notch [odb::dbBlockage_create $block [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
}

# Place the partitions with their pins to the south
set engines [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sce_engine"} continue
    $inst getName
}]]
if {[llength $engines] != 4} { error "expected four sce_engine instances, found [llength $engines]" }
set leg_origins [list \
    [list $leg_margin_x [expr {$notch_y + $leg_margin_y}]] \
    [list [expr {$notch_x + $leg_margin_x}] [expr {$strip + $leg_margin_y}]]]
foreach name $engines index {0 1 2 3} {
    lassign [lindex $leg_origins [expr {$index / 2}]] x y
    set x [expr {$x + ($index % 2) * ($engine_width + $channel)}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    puts [format "floorplan: E%d %s at (%.2f, %.2f)" $index $name $x $y]
}

# Keep the channels free of logic
foreach pair {{0 1} {2 3}} {
    set left [[$block findInst [lindex $engines [lindex $pair 0]]] getBBox]
    set right [[$block findInst [lindex $engines [lindex $pair 1]]] getBBox]
    odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]
}

# Size the bank field of face-to-face pairs, two banks high
set banks [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    $inst getName
}]]
if {[llength $banks] != 8} { error "expected eight fakeram_256x128 banks, found [llength $banks]" }
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set field_x $floorplan_field_inset
set field_top [expr {$notch_y - $floorplan_field_clearance}]
set pair_channel $floorplan_pair_channel
set back_gap $floorplan_pair_gap
set row_gap [lindex $floorplan_macro_halo 1]
set field_y [expr {$field_top - 2 * $bank_height - $row_gap}]

# Bank b and bank b+4 (the same bank of the other set) share a pair, so every
# pair has one bank read by the gather and one written by the scatter.
foreach bank {0 1 2 3} {
    set column [expr {$bank / 2}]
    set level [expr {$bank % 2}]
    set x [expr {$field_x + $column * (2 * $bank_width + $pair_channel + $back_gap)}]
    set y [expr {$field_y + $level * ($bank_height + $row_gap)}]
    place_macro -macro_name [lindex $banks $bank] -location [list $x $y] -orientation MY
    place_macro -macro_name [lindex $banks [expr {$bank + 4}]] \
        -location [list [expr {$x + $bank_width + $pair_channel}] $y] -orientation R0
}
set field_right [expr {$field_x + 4 * $bank_width + 2 * $pair_channel + $back_gap}]
puts [format "floorplan: bank field (%.2f, %.2f) to (%.2f, %.2f)" $field_x $field_y $field_right $field_top]

# Stand the tile list on the south edge, pins facing the field
set list_inst [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    $inst getName
}] 0]
place_macro -macro_name $list_inst -location [list [expr {$field_right + $floorplan_list_offset}] $core_margin] -orientation R0

# Fix and check the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_macros

# Cut rows around the macros, then insert taps
lassign $floorplan_macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 5
tapcell -distance 25 -tapcell_master $flow_tap_cell -endcap_master $flow_tap_cell

# Put the streams on the west edge
set west_mid [expr {$notch_y / 2}]
set_io_pin_constraint -pin_names [get_ports load_*] -region left:[expr {$west_mid + 1}]-[expr {$notch_y - 2}]
set_io_pin_constraint -pin_names [get_ports unload_*] -region left:2-[expr {$west_mid - 1}]

# Put the rest on the south edge, E2 and E3 scan ports under the strip
# Scan chain 8e + k (k from 0 to 7) belongs to engine e; its ports reach the
# engine through the gates that hold them at 0 outside shift.
set far_scan {}
foreach name [lrange $engines 2 3] {
    if {![regexp {g_engine\\?\[(\d+)\\?\]} $name -> engine]} {
        error "floorplan: no engine index in $name"
    }
    for {set chain [expr {8 * $engine}]} {$chain < 8 * $engine + 8} {incr chain} {
        lappend far_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
foreach port $far_scan {
    if {[$block findBTerm $port] eq "NULL"} {
        error "floorplan: no port $port"
    }
}
set near [lmap port [get_ports {clk rst_n apb_* irq test_mode scan_*}] {
    set name [get_full_name $port]
    if {$name in $far_scan} continue
    set name
}]
set_io_pin_constraint -pin_names $far_scan -region bottom:[expr {$notch_x + 2}]-[expr {$die_width - 2}]
set_io_pin_constraint -pin_names $near -region bottom:2-[expr {$notch_x - 2}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance $floorplan_pin_min_distance -exclude top:* -exclude right:*

check_constraints
report_stage 2_floorplan
write_checkpoint 2_floorplan.odb
