# Scan flops and chains by odb

# Swap every plain flop for the scan flop of the same drive and flavour
# SDFH keeps D, CLK and QN, and its SE joins the scan enable port. Flops
# whose names match a skip pattern (the reset synchronizers) stay as they are.
proc swap_scan_flops {enable_port skip_patterns} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
        set name [$inst getName]
        set skip 0
        foreach pattern $skip_patterns {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} {
            lappend kept $name
            continue
        }

        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $kept] kept: $kept"
    return $swapped
}

# The clock port that reaches a pin through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} break
        set next "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    error "scan: no clock port reaches [[$iterm getInst] getName]"
}

# Remove cells left driving nothing, such as the tie that held a scan output
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL"} return
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIEHI|TIELO|BUF|INV)} $master]} return
        set upstream "NULL"
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set upstream [$input getNet]
        }
        puts "scan: removed $master [$driver getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Stitch chains by location
# Each entry of domains is {clock_port first_chain chain_count}, and chain k
# runs from scan_in[k] to scan_out[k]. Flops are ordered along horizontal
# bands, alternating in direction, and the order is cut into chains of equal
# length. A synchronizer's first stage travels with its second stage, so it
# is never a chain's last flop. SDFH has only QN, so the data inverts at every
# flop, and the chains file records the order for the shift simulation.
# Find the flop that a synchronizer's first stage feeds
# Synthesis names the second stage after the wire it drives, so it is found
# by connectivity, through at most one inverter or buffer.
proc second_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 2} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach term [$net getITerms] {
                set load [$term getInst]
                if {$load eq $inst || ![$term isInputSignal]} continue
                set master [[$load getMaster] getName]
                set pin [[$term getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "D"} {
                    return $load
                }
                if {[regexp {^(INV|BUF)} $master]} {
                    lappend next [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

proc stitch_scan_chains {domains first_stage_patterns band max_length chains_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Collect scan flops by clock domain
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend flops [clock_source [$inst findITerm CLK]] $inst
        }
    }

    set report [open $chains_file w]
    puts $report "# chain index, scan_in port, scan_out port, length, then the flops from scan_in to scan_out"
    puts $report "# by their netlist names. Each flop's QN drives the next SI, so a bit is inverted once at"
    puts $report "# every flop."
    foreach domain $domains {
        lassign $domain clock first count
        if {![dict exists $flops $clock]} {
            error "scan: no scan flop is clocked by $clock"
        }

        # Pair each synchronizer's first stage with its second
        set units {}
        set paired {}
        foreach inst [dict get $flops $clock] {
            set name [string map {\\ {}} [$inst getName]]
            foreach pattern $first_stage_patterns {
                if {![string match $pattern $name]} continue
                set partner [second_stage $inst]
                if {$partner eq ""} {
                    error "scan: $name has no second stage"
                }
                lappend units [list $inst $partner]
                lappend paired $inst $partner
            }
        }
        foreach inst [dict get $flops $clock] {
            if {$inst ni $paired} {
                lappend units [list $inst]
            }
        }

        # Order the units along the bands
        set keyed {}
        foreach unit $units {
            lassign [[lindex $unit 0] getLocation] x y
            set row [expr {int($y / ($band * $dbu))}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $unit]
        }
        set ordered {}
        foreach item [lsort -command compare_band_keys $keyed] {
            lappend ordered [lindex $item 2]
        }

        # Cut the order into chains of equal length
        set total 0
        foreach unit $ordered {
            incr total [llength $unit]
        }
        set chains {}
        set chain {}
        set done 0
        set index 0
        foreach unit $ordered {
            lappend chain {*}$unit
            incr done [llength $unit]
            if {$done >= round(double($total) * ($index + 1) / $count) && $index < $count - 1} {
                lappend chains $chain
                set chain {}
                incr index
            }
        }
        lappend chains $chain

        # Connect scan_in, each QN to the next SI, and the last QN to scan_out
        set index $first
        foreach chain $chains {
            if {[llength $chain] > $max_length} {
                error "scan: chain $index has [llength $chain] flops, over $max_length"
            }
            set in_port [$block findBTerm "scan_in\[$index\]"]
            set out_port [$block findBTerm "scan_out\[$index\]"]
            if {$in_port eq "NULL" || $out_port eq "NULL"} {
                error "scan: chain $index has no scan_in or scan_out port"
            }
            set net [$in_port getNet]
            foreach inst $chain {
                [$inst findITerm SI] connect $net
                set net [[$inst findITerm QN] getNet]
            }
            set old [$out_port getNet]
            $out_port disconnect
            $out_port connect $net
            remove_dead_drivers $old

            puts $report "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain]"
            foreach inst $chain {
                puts $report "  [string map {\\ {}} [$inst getName]]"
            }
            puts "scan: chain $index ($clock) has [llength $chain] flops"
            incr index
        }
    }
    close $report
}

proc compare_band_keys {a b} {
    foreach position {0 1} {
        set left [lindex $a $position]
        set right [lindex $b $position]
        if {$left != $right} {
            return [expr {$left < $right ? -1 : 1}]
        }
    }
    return 0
}
