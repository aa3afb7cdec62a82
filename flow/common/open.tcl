# OpenROAD stage set-up

source flow/common/kit.tcl
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
source $::env(SETTINGS)
set stage_start [clock seconds]
set_thread_count $::env(NUM_THREADS)

# Silence the kit's known Liberty notes: output-pin timing groups (1212),
# arcs that the FF files have and the SS files lack (1111), and each macro
# view read once a corner (1140).
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
file mkdir $level_dir/reports

# Load the kit, a checkpoint and the level's constraints
# Repair may pick any flavour, so every corner reads R, L and SL.
proc open_checkpoint {checkpoint} {
    global level level_dir flow_corners flow_macros

    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        foreach vt {R L SL} {
            foreach lib [kit_cell_libs $corner $vt] {
                read_liberty -corner $corner $lib
            }
        }
        foreach macro $flow_macros {
            read_liberty -corner $corner [kit_macro_lib $macro]
        }
    }

    if {[file extension $checkpoint] eq ".v"} {
        read_lef $::kit_tech_lef
        foreach vt {R L SL} {
            read_lef [kit_cell_lef $vt]
        }
        foreach macro $flow_macros {
            read_lef [kit_macro_lef $macro]
        }
        foreach lef $::flow_block_lefs {
            read_lef $lef
        }
        read_verilog $checkpoint
        link_design $level
    } else {
        read_db $checkpoint
    }

    read_constraints
    source $::kit_rc_script
    set_dont_use $::kit_dont_use
}

# Derate the signal layers for global routing
# route_layer_adjustment is one value for every signal layer, or pairs of a
# layer and its value.
proc adjust_routing_layers {} {
    if {[llength $::route_layer_adjustment] == 1} {
        set_global_routing_layer_adjustment $::flow_signal_layers $::route_layer_adjustment
    } else {
        foreach {layer value} $::route_layer_adjustment {
            set_global_routing_layer_adjustment $layer $value
        }
    }
}

# Read the SDC and stop on a name that matches nothing
proc read_constraints {} {
    global level
    tee -variable messages -quiet [list read_sdc constraints/$level.sdc]
    set misses [regexp -all -line -inline {^.*(not found|matches nothing|no .* match).*$} $messages]
    if {[llength $misses]} {
        puts $messages
        error "constraints/$level.sdc names objects that do not exist"
    }
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
    tee -variable messages -quiet [list check_setup -verbose]
    if {[string trim $messages] ne ""} {
        puts $messages
        error "check_setup is not clean"
    }
    puts "constraints: check_setup clean"
}

# Slack and cell mix at the end of a stage
proc report_stage {stage} {
    global level_dir
    set report $level_dir/reports/$stage.txt
    set setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]
    set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
    set hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]
    set cells 0
    set by_vt [dict create R 0 L 0 SL 0]
    set area 0.0
    set cell_area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set area [expr {$area + $master_area}]
            continue
        }
        if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + $master_area}]
        if {[string match TAPCELL* [$master getName]]} continue
        set cell_area [expr {$cell_area + $master_area / $dbu / $dbu}]
        incr cells
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            dict incr by_vt $vt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set util [expr {$core_area > 0 ? 100.0 * $area / $core_area : 0}]
    set seconds [expr {[clock seconds] - $::stage_start}]
    set lines [list \
        "stage $stage" \
        "setup_wns_ps $setup_wns" \
        "setup_tns_ps $setup_tns" \
        "hold_wns_ps $hold_wns" \
        "cells $cells" \
        [format "cell_area_um2 %.1f" $cell_area] \
        [format "vt R %d L %d SL %d (SL %.1f%%)" [dict get $by_vt R] [dict get $by_vt L] \
             [dict get $by_vt SL] [expr {100.0 * [dict get $by_vt SL] / max($cells, 1)}]] \
        [format "utilization_pct %.1f" $util] \
        "seconds $seconds"]
    set file [open $report w]
    puts $file [join $lines "\n"]
    close $file
    puts "== $stage: [join $lines {, }]"
}

# Write the stage's checkpoint under a temporary name first
proc write_checkpoint {name} {
    global level_dir
    write_db $level_dir/$name.part
    file rename -force $level_dir/$name.part $level_dir/$name
}

# Stop on a macro outside the core, off the grid, overlapping or not fixed
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Stop when SLVT cells exceed their share of the level's cells
# Counted as scripts/check_slvt.tcl counts (flow/common/slvt.tcl): until
# the eighth build this guard counted fillers too and read 2.2 to 3.2% where
# the script read 7.2 to 7.6%.
source [file join [file dirname [info script]] slvt.tcl]
proc check_slvt_share {budget} {
    set counts [slvt_counts [ord::get_db_block]]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set slvt [dict get $counts SL]
    set share [expr {100.0 * $slvt / max($cells, 1)}]
    puts [format "slvt: %d of %d cells, %.1f%% against %.0f%%" $slvt $cells $share $budget]
    if {$cells == 0} {
        error "slvt: no standard cell counted"
    }
    if {$share > $budget} {
        error "slvt: share over its budget"
    }
}

# Stop on a supply pin off its net or a supply net off the grid
proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $loose]} {
        error "supplies: [llength $loose] supply pins on no net, such as [lrange $loose 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::level_dir/reports/grid_$net.rpt
    }
    puts "supplies: every supply pin on the grid"
}

# Setup and hold slack of each corner, appended to the stage's report
proc report_corners {stage} {
    set lines {}
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
            set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
            lappend lines [format "%s_%s_wns_ps %.1f tns_ps %.1f" $corner $check $worst $total]
        }
    }
    set file [open $::level_dir/reports/$stage.txt a]
    puts $file [join $lines "\n"]
    close $file
    puts "== $stage: [join $lines {, }]"
}

# Insertion delay and skew of the clock at each corner
proc report_clock_tree {stage} {
    set report $::level_dir/reports/${stage}_clock.txt
    set file [open $report w]
    close $file
    foreach corner [sta::scenes] {
        report_clock_latency -scenes $corner -digits 1 >> $report
        report_clock_skew -setup -scenes $corner -digits 1 >> $report
        report_clock_skew -hold -scenes $corner -digits 1 >> $report
    }
    puts "report: clock latency and skew in $report"
}

# Put a buffer between each signal port and the cells behind it where none
# stands. The scan ports are stitched after synthesis and met a flop
# directly (sign-off's port_buffers item), so each port without a buffer of
# its own gets one, placed at the port and legalized later. The port moves
# to a new net; the old net keeps its name and its cells.
proc buffer_bare_ports {buffer_cell skip_ports} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} {
        error "ports: no master $buffer_cell"
    }
    set added {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $skip_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0 || [llength [$net getBTerms]] != 1} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set index [llength $added]
        set inst [odb::dbInst_create $block $master "port_buffer_$index"]
        set port_net [odb::dbNet_create $block "port_net_$index"]
        $bterm connect $port_net
        if {[$bterm getIoType] eq "INPUT"} {
            [$inst findITerm A] connect $port_net
            [$inst findITerm Y] connect $net
        } else {
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $port_net
        }
        set box [$bterm getBBox]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        lappend added $name
    }
    puts "ports: [llength $added] ports buffered: [lrange $added 0 9]"
    return $added
}

# Repair hold in shift mode as well
# The stages work in function mode, which holds scan_en and test_mode at 0 and
# cuts hold from the reset pins, so the scan paths and the reset pins' shift
# paths are timed only here. Port delays and hold exceptions from the ports are
# cleared before each mode's constraints are read, and the clocks, which the
# SDC creates again, are propagated again.
proc read_mode_constraints {mode} {
    unset_path_exceptions -hold -from [all_inputs]
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    set ::env(SIGNOFF_MODE) $mode
    read_constraints
    set_propagated_clock [all_clocks]
}
proc repair_shift_hold {hold_margin setup_margin} {
    global place_max_utilization cts_hold_cells cts_hold_buffer_percent
    read_mode_constraints shift
    report_worst_slack -min -digits 1
    unset_dont_use [get_lib_cells $cts_hold_cells]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
        -max_utilization $place_max_utilization -max_buffer_percent $cts_hold_buffer_percent
    set_dont_use [get_lib_cells $cts_hold_cells]
    report_worst_slack -min -digits 1
    read_mode_constraints func
}

# Upsize clock drivers whose sinks see too much slew
# The tree builder sizes its buffers on estimated wires. A driver whose sinks
# end up over the limit takes the next larger buffer of the tree's list, and
# the parasitics are estimated again by the caller.
proc upsize_clock_drivers {limit buffers} {
    set block [ord::get_db_block]
    set upsized 0
    set left 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set index [lsearch -exact $buffers [[$inst getMaster] getName]]
        if {$index < 0} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $limit} continue
        if {$index == [llength $buffers] - 1} {
            incr left
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $buffers [expr {$index + 1}]]]
        incr upsized
    }
    puts "clock: $upsized drivers upsized for sink slew over $limit ps, $left at the largest buffer still over it"
    return $upsized
}
