# Floorplan and scan targets

# Usage: openroad -exit scripts/check_floorplan.tcl with LEVEL (sce_engine or
# sce_top), CHECK_DB (a placed or later database) and CHECK_CHAINS (the chain
# file the placement stage writes). Each failed target prints FAIL and the
# script exits 1 at the end.
set level $::env(LEVEL)
set db_file $::env(CHECK_DB)
set chain_file $::env(CHECK_CHAINS)
source flow/[dict get {sce_engine engine sce_top top} $level]/settings.tcl

set failures 0
proc result {ok name text} {
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failures
    }
}

# Read the database
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
puts [format "check: %s from %s, die %.2f x %.2f um" $level $db_file $die_w $die_h]

# Sort instances into macros, partitions and cells
set macros {}
set cell_area 0.0
set macro_area 0.0
set placed 1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        set placed 0
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
result $placed placed "every instance is placed"

# Check the routing layers
set top_layer [lindex [split $flow_signal_layers -] 1]
set limit [dict get {sce_engine M5 sce_top M7} $level]
set top_routing [[$tech findLayer $top_layer] getRoutingLevel]
set limit_routing [[$tech findLayer $limit] getRoutingLevel]
result [expr {$top_routing <= $limit_routing}] routing_layers "signals up to $top_layer, limit $limit"
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit_routing} {
                incr high
            }
        }
    }
}
result [expr {$high == 0}] pin_layers "$high pin shapes above $limit"

# Check the macro keep-outs
# No standard cell may overlap a macro or its halo.
set halo_x [expr {round([lindex $floorplan_macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $floorplan_macro_halo 1] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [[$inst getMaster] getType] eq "ENDCAP"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] inside the keep-out of [$macro getName]"
            }
        }
    }
}
result [expr {$intruders == 0}] keep_outs "$intruders cells inside a macro halo"

# Check that each SRAM's pin edge faces the logic
# All pins of the kit's SRAMs are on the west edge of the unmirrored macro.
foreach macro $macros {
    set master [$macro getMaster]
    if {![string match fakeram* [$master getName]]} continue
    set box [$macro getBBox]
    set pin_x [um [[[$macro findITerm clk] getBBox] xMin]]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set pins_west [expr {$pin_x - $left < $right - $pin_x}]
    set orient [$macro getOrient]
    result [expr {$orient in {R0 MY}}] orientation/[$macro getName] "orientation $orient, R0 or MY allowed"
    if {$level eq "sce_engine"} {
        set centre [expr {($left + $right) / 2}]
        set faces_middle [expr {$pins_west ? $centre > $die_w / 2 : $centre < $die_w / 2}]
        result $faces_middle pin_edge/[$macro getName] [expr {$pins_west ? "pins west" : "pins east"}]
    }
}

# Check the chains
# Every chain line in the file gives its index, ports and length.
set chains {}
if {[catch {open $chain_file} channel]} {
    result 0 chains "no chain file $chain_file"
} else {
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] eq "chain"} {
            lappend chains [list [lindex $line 1] [lindex $line 4]]
        }
    }
    close $channel
    set expected 0
    foreach domain $scan_domains {
        incr expected [lindex $domain 2]
    }
    result [expr {[llength $chains] == $expected}] chains "[llength $chains] chains, $expected expected"
    set longest 0
    foreach chain $chains {
        set longest [expr {max($longest, [lindex $chain 1])}]
    }
    result [expr {$longest > 0 && $longest <= $scan_max_length}] chain_length "longest $longest flops"
}

# Check that every chain keeps to one clock
# The chain's flops must all hang on the same clock port's tree, traced through
# buffers, inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
                set input $term
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set mixed 0
if {[llength $chains]} {
    set channel [open $chain_file]
    set current ""
    set roots {}
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] eq "chain"} {
            if {[llength $roots] > 1} {
                incr mixed
                puts "  chain $current mixes clocks: $roots"
            }
            set current [lindex $line 1]
            set roots {}
        } elseif {[string index $line 0] ne "#" && [string trim $line] ne ""} {
            set name [string trim $line]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            }
            if {$inst eq "NULL"} {
                incr mixed
                if {$mixed <= 5} {
                    puts "  chain $current: no flop $name"
                }
                continue
            }
            set root [clock_root [$inst findITerm CLK]]
            if {$root ni $roots} {
                lappend roots $root
            }
        }
    }
    if {[llength $roots] > 1} {
        incr mixed
        puts "  chain $current mixes clocks: $roots"
    }
    close $channel
    result [expr {$mixed == 0}] chain_domains "$mixed chains with more than one clock or a missing flop"
}

# Sort the pins by edge
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}

if {$level eq "sce_engine"} {

    # Check utilization and aspect
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
    result [expr {$utilization >= 45 && $utilization <= 58}] utilization \
        [format "%.1f%% of the core, target 54%%" $utilization]
    set aspect [expr {$die_w / $die_h}]
    result [expr {$aspect >= 0.45 && $aspect <= 0.55}] aspect [format "width:height %.3f, target 0.5" $aspect]

    # Check that every signal pin is on the south edge
    set off 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[pin_edge $bterm] ne "south"} {
            incr off
            puts "  pin [$bterm getName] on the [pin_edge $bterm] edge"
        }
    }
    result [expr {$off == 0}] pin_sides "$off signal pins off the south edge"

} else {

    # Find the notch
    # It is the placement blockage that reaches the die's northeast corner.
    set notch ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            set notch $box
        }
    }
    if {$notch eq ""} {
        result 0 notch "no placement blockage at the northeast corner"
    } else {
        set notch_x [$notch xMin]
        set notch_y [$notch yMin]
        set share [expr {100.0 * [$notch getDX] * [$notch getDY] / ([$die dx] * [$die dy])}]
        result [expr {$share >= 20 && $share <= 26}] notch_size \
            [format "%.1f x %.1f um, %.1f%% of the box" [um [$notch getDX]] [um [$notch getDY]] $share]

        # Check the notch on every layer
        set covered {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y &&
                [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
                lappend covered [[$box getTechLayer] getName]
            }
        }
        set missing {}
        foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
            if {$layer ni $covered} {
                lappend missing $layer
            }
        }
        result [expr {[llength $missing] == 0}] notch_layers \
            [expr {[llength $missing] ? "no obstruction on $missing" : "obstructions on M1 to M9"}]

        # Check that nothing lies in the notch
        set inside 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
                incr inside
                if {$inside <= 5} {
                    puts "  [$inst getName] in the notch"
                }
            }
        }
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
                incr inside
                puts "  row [$row getName] in the notch"
            }
        }
        result [expr {$inside == 0}] notch_empty "$inside instances or rows in the notch"

        # Check the pin sides
        set wrong 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            set edge [pin_edge $bterm]
            set box [$bterm getBBox]
            set want [expr {[string match load_* $name] || [string match unload_* $name] ? "west" : "south"}]
            if {$edge ne $want} {
                incr wrong
                puts "  pin $name on the $edge edge, $want expected"
            } elseif {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
                incr wrong
                puts "  pin $name faces the notch"
            }
        }
        result [expr {$wrong == 0}] pin_sides "$wrong pins on a wrong edge"
    }

    # Check the partitions
    set partitions {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "sce_engine"} {
            lappend partitions $macro
            result [expr {[$macro getOrient] in {R0 MY}}] orientation/[$macro getName] "orientation [$macro getOrient], R0 or MY allowed"
        }
    }
    result [expr {[llength $partitions] == 4}] partitions "[llength $partitions] partitions"

    # Check the channels between neighbouring partitions
    set widest 0.0
    foreach first $partitions {
        foreach second $partitions {
            if {$first eq $second} continue
            set a [$first getBBox]
            set b [$second getBBox]
            set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
            if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
                set gap [um [expr {[$b xMin] - [$a xMax]}]]
                set widest [expr {max($widest, $gap)}]
            }
        }
    }
    result [expr {$widest > 0 && $widest <= 12.0}] channels [format "widest channel %.2f um, limit 12" $widest]
}

puts "check: $failures failed"
if {$failures} {
    exit 1
}
