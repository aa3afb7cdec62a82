# Connect the loads of failing paths past the buffers that drive them

# Whether an instance is a kit buffer: one input, one output whose Liberty
# function is that input
proc is_path_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        return 0
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { lappend inputs [$mterm getName] }
            OUTPUT { lappend outputs [$mterm getName] }
            default { return 0 }
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        return 0
    }
    # One Liberty pin a corner; the function is the same in each
    set pin [get_lib_pins -quiet */[$master getName]/[lindex $outputs 0]]
    if {![llength $pin]} {
        return 0
    }
    return [expr {[[lindex $pin 0] function] eq [lindex $inputs 0]}]
}

# Worst setup slack of the paths through a pin
proc setup_through {pin} {
    set worst 1e30
    foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Runs of buffers on a path, each as the net that drives the run's first
# buffer and the load pin that the run's last buffer drives on the path
proc path_buffer_runs {path} {
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
    }
    set runs {}
    set start ""
    set count 0
    # Points alternate between a cell's input and its output on a path
    for {set i 1} {$i < [llength $pins]} {incr i} {
        set pin [lindex $pins $i]
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            set start ""
            set count 0
            continue
        }
        set inst [$iterm getInst]
        set net [$iterm getNet]
        # A port's own buffer stays, so that the port drives one pin
        set buffer [expr {[is_path_buffer $inst] && $net ne "NULL" && [$net getSigType] ne "CLOCK"
                          && ![llength [$net getBTerms]]}]
        if {$buffer} {
            if {$start eq ""} {
                set start $net
            }
            incr count
        } else {
            if {$start ne "" && $count > 0} {
                lappend runs [list $start $iterm $count]
            }
            set start ""
            set count 0
        }
    }
    return $runs
}

# Move a load pin onto another net; returns the net it came from
proc move_load {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    return $old
}

# For the worst failing endpoint first, connect the pin after a run of
# buffers on its path to the net that drives the run, and keep the move if
# the endpoint's setup slack rises, the hold slack through the pin stays at
# the margin or where it was, and the setup slack through the driving net's
# other loads falls under neither the target nor what it was. Repair
# buffers that the placement stage strings along a net serve the net's
# other loads, which keep them. Every move is judged on the session's
# parasitics, in which the two nets keep their old wires until they are
# routed again. Stops after max_moves moves; returns the moved pins as
# pairs of the instance and the pin name.
proc bypass_path_buffers {target margin max_moves} {
    set moved {}
    set tried {}
    while {[llength $moved] < $max_moves} {
        set chosen ""
        foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 10000 \
                          -endpoint_path_count 1 -sort_by_slack] {
            foreach run [path_buffer_runs $path] {
                lassign $run net iterm count
                set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {$key in $tried} continue
                set chosen [list $path $net $iterm $count $key]
                break
            }
            if {$chosen ne ""} break
        }
        if {$chosen eq ""} break
        lassign $chosen path net iterm count key
        lappend tried $key
        set endpoint [get_property $path endpoint]
        set slack [get_property $path slack]
        set pin [get_pins $key]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
            }
        }
        if {$driver eq ""} {
            puts "eco: $key kept, the net [$net getName] has no cell driver"
            continue
        }
        set hold_before [hold_through $pin]
        set driver_before [setup_through $driver]
        set old [move_load $iterm $net]
        set slack_after [setup_at $endpoint]
        set hold_after [hold_through $pin]
        set driver_after [setup_through $driver]
        set driver_floor [expr {min($target, $driver_before)}]
        if {$slack_after > $slack + 0.1 && ($hold_after >= $margin || $hold_after >= $hold_before)
            && $driver_after >= $driver_floor} {
            lappend moved [list [$iterm getInst] [[$iterm getMTerm] getName] [$old getName] [$net getName]]
            puts [format "eco: %s from %s to %s, past %d buffers: %s from %.1f to %.1f ps, hold through it %.1f ps,\
                          setup through %s from %.1f to %.1f ps" $key [$old getName] [$net getName] $count \
                      [get_full_name $endpoint] $slack $slack_after $hold_after [get_full_name $driver] \
                      $driver_before $driver_after]
        } else {
            move_load $iterm $old
            puts [format "eco: %s kept on %s: %s %.1f ps moved, %.1f ps kept; hold %.1f ps; setup through %s %.1f ps" \
                      $key [$old getName] [get_full_name $endpoint] $slack_after $slack $hold_after \
                      [get_full_name $driver] $driver_after]
        }
    }
    puts "eco: [llength $moved] loads moved past buffers"
    return $moved
}
