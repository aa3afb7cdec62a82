# sce_top: hold at port paths and partition outputs that repair_timing leaves

# repair_timing -hold stopped with RSZ-0064 on the shift-mode path from rst_n
# to its synchronizer's first stage (-65.5 ps after the tree, -92.6 ps after
# global route, runs/sce_top_tree.rst), and the stage went on with it. Here
# each endpoint still under the margin on a path from an input port takes
# delay cells in series at its own pin, one at a time, until it meets the
# margin or the limit of cells for one pin is reached. Only paths from input
# ports are mended: in function mode rst_n and apb_presetn are bounded by a
# full period from the pin, and the scan inputs are held at 0 outside shift,
# so a few delay cells there cost no setup that counts.
proc mend_port_hold {margin cell max_cells_per_pin} {
    mend_hold_paths port [list -from [all_inputs]] $margin $cell $max_cells_per_pin 200
}

# Hold at the partitions' outputs, with the margin that the views miss
# Flat timing of the make signoff run in build_s12 (runs/flat_timing.rst)
# failed hold at 8 partition outputs into u_route.res_data*_reg, by 6.9 ps
# at SS and 1.6 ps at FF, where the top on the partition's views read
# +12.5 and +9.6 ps: the views are 19.4 ps (SS) and 11.2 ps (FF) optimistic
# there. write_timing_model writes one clock-to-output table, from the late
# analysis, and the top reads it for hold as well. Timed alone at SS without
# derates, the engine's res_data[26] falls 428.7 ps after clk on the late
# analysis and 406.7 ps on the early one (OpenSTA takes each pin's smaller
# capacitance and the slews that follow for the early analysis), so the
# early path inside the partition is 22 ps shorter than the view says.
# Every endpoint on a path from a partition output takes delay cells at its
# own pin until the views give it the stage's hold margin plus this one.
proc partition_outputs {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sce_engine"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $pins] == 0} {
        error "hold: no partition output pins found"
    }
    return $pins
}
proc mend_partition_output_hold {margin cell max_cells_per_pin} {
    set outputs [partition_outputs]
    puts "hold: [llength $outputs] partition outputs, margin $margin ps"
    mend_hold_paths partition [list -through $outputs] $margin $cell $max_cells_per_pin 1000
}

# Delay cells in series at each endpoint under the margin, one at a time
# find_args selects the paths (-from or -through); label names the cells.
# Paths from ports must start at a port; an output port is never a target
# of the partition paths, since a delay cell there would stand outside the
# top's port buffer.
proc mend_hold_paths {label find_args margin cell max_cells_per_pin rounds} {
    set inserted 0
    set left {}
    set seen {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths {*}$find_args -path_delay min -slack_max $margin \
                       -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
        set target ""
        foreach path $paths {
            set start [get_property $path startpoint]
            if {$label eq "port" && [get_property $start is_port] != 1} continue
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {[dict exists $seen $name] && [dict get $seen $name] >= $max_cells_per_pin} {
                if {$name ni $left} {
                    lappend left $name
                }
                continue
            }
            if {$label eq "partition" && [get_property $pin is_port]} {
                if {$name ni $left} {
                    lappend left $name
                    puts "hold: $name left, an output port"
                }
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                if {$name ni $left} {
                    lappend left $name
                    puts "hold: $name left, its net is held for function-mode setup"
                }
                continue
            }
            set target $pin
            set slack [get_property $path slack]
            break
        }
        if {$target eq ""} break
        set name [get_full_name $target]
        dict incr seen $name
        set iterm [sta::sta_to_db_pin $target]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set count [dict get $seen $name]
        regsub -all {[^A-Za-z0-9_]} $name _ base
        insert_buffer -buffer_cell $cell -load_pins $target -location [list $x $y] \
            -buffer_name hold_${label}_${base}_$count -net_name hold_${label}_${base}_net
        incr inserted
        puts [format "hold: %s at %.1f ps takes %s number %d" $name $slack $cell $count]
    }
    puts "hold: $inserted delay cells at $label paths, [llength $left] endpoints left at the limit of $max_cells_per_pin or held"
    return $inserted
}

# Keep timing repair off the clock tree
# On the top built on the engine's fourth early views, setup repair in the
# tree stage swapped the port buffer, the trunk and the gates' chain and pad
# cells to SLVT (2,373 SLVT cells against 1,074 when it left them alone),
# which moved the stream gates' clock pins about 100 ps earlier than the tree
# had placed them: u_load.u_beat_gate.u_icg's registers came out near 500 ps
# against the registers' target of 614.8 ps, and its enable, from the
# load_tvalid port, missed setup by 114 ps. Every driver of a clock net is
# held with the database's do-not-touch flag while the stage repairs, and
# let go before the stage legalizes and joins the supplies, since
# global_connect skips a cell so flagged (ODB-0383) and the supply check
# then stopped the tree stage.
proc clock_tree_drivers {} {
    set insts {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lappend insts [$driver getInst]
    }
    return [lsort -unique $insts]
}
proc hold_clock_tree {on} {
    set insts [clock_tree_drivers]
    foreach inst $insts {
        $inst setDoNotTouch $on
    }
    puts "clock: [llength $insts] clock drivers [expr {$on ? {held from} : {let go after}}] repair"
}

# Repair slew and capacitance with the test controls released
# repair_design leaves nets under case analysis alone: the test controls are
# released while it runs, as in placement (the engine's global route kept
# them held, and its clock gates' SE pins missed slew at sign-off).
proc repair_route_design {slew_margin cap_margin} {
    set test_controls [get_ports {test_mode scan_en}]
    unset_case_analysis $test_controls
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis 0 $test_controls
}

# Keep shift-mode hold repair off the function-mode critical nets
# Shift mode times the data paths against the 10 ns shift clock, so its hold
# repair sees no setup cost anywhere. In the global-route stage of the build
# of 69fe9c7 it put a 128 ps delay cell (hold22279) on the unload_tready
# port net, which also feeds u_unload.u_front_gate.u_icg/ENA, and took that
# function-mode path from -32.0 to -168.2 ps. Every net on a function-mode
# path with less setup slack than the margin is held from the shift-mode
# repairs with the do-not-touch flag, and let go after them.
proc protect_setup_nets {margin} {
    set nets {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin \
                      -group_path_count 20000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                set net [get_nets -quiet [get_full_name $pin]]
            } else {
                set net [get_nets -quiet -of_objects $pin]
            }
            if {[llength $net] == 1} {
                dict set nets [get_full_name $net] $net
            }
        }
    }
    set held [dict values $nets]
    if {[llength $held]} {
        set_dont_touch $held
    }
    puts "hold: [llength $held] nets on function paths under $margin ps of setup slack held from shift-mode repair"
    return $held
}
proc release_setup_nets {held} {
    if {[llength $held]} {
        unset_dont_touch $held
    }
}
