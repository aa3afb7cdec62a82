# sce_engine floorplan

source flow/common/open.tcl
open_checkpoint $level_dir/1_synth.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Derive the core from the target utilization and the expected growth
# Width snaps to 0.432 um (8 sites, 9 M5 tracks) and height to 2.16 um
# (8 rows, 45 M4 tracks), so that rows and macro pins land on tracks.
set core_area [expr {($cell_area * (1 + $floorplan_growth) + $macro_area) / $floorplan_utilization}]
set core_width [expr {0.432 * ceil(sqrt($core_area * $floorplan_aspect) / 0.432)}]
set core_height [expr {2.16 * ceil($core_area / $core_width / 2.16)}]
set margin $floorplan_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, growth %.0f%%, utilization %.0f%%" \
          $cell_area $macro_area [expr {100 * $floorplan_growth}] [expr {100 * $floorplan_utilization}]]
puts [format "floorplan: core %.1f um2 -> %.3f x %.3f um, die %.3f x %.3f um" \
          $core_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: placed utilization at synthesis %.1f%%, at %.0f%% growth %.1f%%" \
          [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
          [expr {100 * $floorplan_growth}] \
          [expr {100 * ($cell_area * (1 + $floorplan_growth) + $macro_area) / ($core_width * $core_height)}]]

# Create rows and tracks
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_tracks_script
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers

# Find the macros by master and role
set tile_buffers {}
set partial_sums {}
set weights {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_64x256"} {
        if {[string match $floorplan_partial_sum_pattern $name]} {
            lappend partial_sums $name
        } else {
            lappend tile_buffers $name
        }
    } elseif {$master eq "fakeram7_128x64"} {
        lappend weights $name
    }
}
set tile_buffers [lsort -dictionary $tile_buffers]
if {[llength $tile_buffers] != 2 || [llength $partial_sums] != 1 || [llength $weights] != 1} {
    error "floorplan: expected 2 tile buffers, 1 partial-sum and 1 weight memory, found\
           '$tile_buffers' '$partial_sums' '$weights'"
}

# Place the macros
# All macro pins are on the west edge, so the west column is mirrored and
# both columns face the MAC array in the middle. The tile buffers stand
# together on the west edge and the partial-sum memory opposite them, both
# centred in height. The weight memory sits low on the east edge, near the
# fill pins. Macros are flush with the core edge, so no short row beside
# them is left without a tap.
proc snap_up {value step} {
    return [expr {$step * ceil($value / $step - 1e-9)}]
}
set core_left $margin
set core_right [expr {$margin + $core_width}]
set middle [expr {$margin + $core_height / 2}]
set tile_height 46.8
set tile_width 33.25
# The two tile buffers stand a gap apart: stacked flush, the upper one's
# first read-data pin lay 48 nm above the shared edge, within M4 spacing of
# the lower one's obstruction, and the router could not reach it legally
# (runs/sce_engine_route.rst). The gap is blocked for placement.
set y [snap_up [expr {$middle - $tile_height - $floorplan_tile_gap / 2}] 2.16]
set gap_bottom [expr {$y + $tile_height}]
foreach name $tile_buffers {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
    set y [snap_up [expr {$y + $tile_height + $floorplan_tile_gap}] 2.16]
}
set gap_top [snap_up [expr {$gap_bottom + $floorplan_tile_gap}] 2.16]
set gap_box [list $core_left $gap_bottom [expr {$core_left + $tile_width + [lindex $floorplan_macro_halo 0]}] $gap_top]
odb::dbBlockage_create $block {*}[lmap v $gap_box {expr {round($v * $dbu)}}]
puts [format "floorplan: tile buffers %.3f um apart, gap blocked for placement" [expr {$gap_top - $gap_bottom}]]
set y [snap_up [expr {$middle - $tile_height / 2}] 2.16]
place_macro -macro_name [lindex $partial_sums 0] \
    -location [list [expr {$core_right - $tile_width}] $y] -orientation R0
set weight_width 16.72
set y [snap_up [expr {$margin + $floorplan_weight_lift}] 2.16]
place_macro -macro_name [lindex $weights 0] \
    -location [list [expr {$core_right - $weight_width}] $y] -orientation R0

# Check the macros
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
check_macros

# Insert taps and end caps
# The distance is the kit's rule, so that every cell is within 25 um of a tap.
tapcell -distance 25 \
    -tapcell_master $flow_tap_cell \
    -endcap_master $flow_tap_cell \
    -halo_width_x [lindex $floorplan_macro_halo 0] \
    -halo_width_y [lindex $floorplan_macro_halo 1]

# Place the pins on the south edge in groups
# Fill and step inputs face the tile buffers, results face the partial-sum
# memory, and the clock sits among the test and status pins in the middle.
set groups {}
set taken {}
foreach patterns $floorplan_pin_groups {
    set members {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $taken} {
                lappend matched $name
                lappend taken $name
            }
        }
        lappend members {*}[lsort -dictionary $matched]
    }
    lappend groups $members
}
set pins [concat {*}$groups]
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $pins} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: pins in no group: $unplaced"
}
set track 0.048
set usable [expr {$core_width - 2 * $floorplan_pin_inset}]
set steps [expr {min($floorplan_pin_max_tracks, int($usable / ([llength $pins] + [llength $groups]) / $track))}]
set pitch [expr {$steps * $track}]
set span [expr {$pitch * ([llength $pins] + [llength $groups] - 1)}]
set x [expr {0.012 + $track * round(($die_width - $span) / 2 / $track)}]
puts [format "floorplan: %d pins on the south edge in M5, pitch %.3f um, span %.1f um" \
          [llength $pins] $pitch $span]
foreach group $groups {
    foreach name $group {
        place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} \
            -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    set x [expr {$x + $pitch}]
}

check_constraints
report_stage 2_floorplan
write_checkpoint 2_floorplan.odb
