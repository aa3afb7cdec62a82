# sce_engine clock tree

source flow/common/open.tcl
open_checkpoint $level_dir/4_place.odb
set block [ord::get_db_block]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers

# Estimate tree wires on the tree's own layers
# The kit's clock estimate (51 ohm/um) is for thin layers, while the tree
# is routed on M4 and M5 (about 20 ohm/um).
set_wire_rc -clock -layers $cts_wire_layers

# Take the SRAM clock pins off the net
# The tree builder would give the macros a tree of their own, clocked well
# before the flops that drive their inputs. Each joins a leaf of the register
# tree afterwards, next to a flop of its own net and never behind a gate.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $cts_sram_clock_pin]
    set peers {}
    foreach other [[$iterm getNet] getITerms] {
        set master [[$other getInst] getMaster]
        if {[regexp {^S?DF} [$master getName]]} {
            lappend peers $other
        }
    }
    lappend sram_clock_pins $iterm $peers
    $iterm disconnect
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins held off the tree"

# Build the tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -delay_buffer_derate $cts_delay_buffer_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give each SRAM a clock buffer of its own beside its nearest flop's leaf
# A clock pin hung on a leaf net loaded that leaf's buffer as much as its 16
# flops did, and the leaf's clock slew reached 76 ps against 60
# (runs/sce_engine_signoff.rst). The SRAM's buffer is a copy of the leaf
# buffer, driven by the same parent net, so the SRAM is clocked with the
# flops around it.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach {iterm flop_clock_pins} $sram_clock_pins {
    lassign [pin_centre $iterm] x y
    set best ""
    set best_distance inf
    foreach flop_pin $flop_clock_pins {
        lassign [pin_centre $flop_pin] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $flop_pin
            set best_distance $distance
        }
    }
    set leaf [$best getNet]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set leaf_master [[$leaf_buffer getMaster] getName]
    if {![string match BUF* $leaf_master]} {
        error "cts: leaf [$leaf getName] is driven by $leaf_master, not a buffer"
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set sram [$iterm getInst]
    set name [$sram getName]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "${name}_clkbuf"]
    set clock_net [odb::dbNet_create $block "${name}_clk"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set dbu [$block getDbUnitsPerMicron]
    puts [format "cts: %s/%s has its own %s on %s, beside leaf %s (%.1f um from %s)" $name $cts_sram_clock_pin \
              $leaf_master [$parent getName] [$leaf getName] [expr {$best_distance / double($dbu)}] \
              [[$best getInst] getName]]
}

# Split leaves whose flops spread too far
# The builder clusters only clk and clk_regs. The gated nets are split as
# an H-tree until a part holds 15 flops or fewer, so a u_params channel
# clock (54 flops over 120 um of height) ended in leaves of 14 to 19 flops
# over 60 um, and the wire gave those flops 68 ps of clock slew at TT against
# 60. A leaf whose flops span more than the limit gets a copy of its buffer
# on the same parent net, which takes the far half of the flops. The builder
# also leaves a leaf buffer at its branch point, up to 35 um from its flops
# (clkbuf_2_2__f_u_params.g_channel[7].channel_clk, 66 ps at its far flop),
# so every leaf buffer is placed at the middle of its flops and legalized
# with the repairs below. A leaf that also drives another clock buffer (the
# builder hung clkbuf_leaf_15 of u_mac.psum_clk on leaf 16, whose 14 flops
# then spanned 79 um, routed 93 um, and missed the clock slew at 66.8 ps in
# the third run's sign-off) is split by its flops alone; the other sinks stay
# on the first buffer, which is then placed at the middle of its half and them.
set leaf_span_limit 30.0
set dbu [$block getDbUnitsPerMicron]
set split_count 0
set moved_count 0
for {set pass 0} {$pass < 3} {incr pass} {
    set split_this_pass 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf_buffer [$driver getInst]
        if {![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
        set sinks {}
        set others {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
            if {[$iterm getInst] eq $leaf_buffer} continue
            lassign [pin_centre $iterm] x y
            if {[regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks [list $iterm $x $y]
            } else {
                lappend others [list $iterm $x $y]
            }
        }
        if {[llength $sinks] < 4} continue
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {max($width, $height) <= $leaf_span_limit} {
            if {$pass == 0 && [llength $others] == 0} {
                set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
                set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
                $leaf_buffer setLocation $x $y
                $leaf_buffer setPlacementStatus PLACED
                incr moved_count
            }
            continue
        }
        set axis [expr {$height > $width ? 2 : 1}]
        set sinks [lsort -integer -index $axis $sinks]
        set half [expr {[llength $sinks] / 2}]
        set parent [[$leaf_buffer findITerm A] getNet]
        set name [$leaf_buffer getName]_split$pass
        set copy [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_clk]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $parent
        [$copy findITerm Y] connect $copy_net
        foreach sink [lrange $sinks $half end] {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $copy_net
        }
        foreach {inst group} [list $leaf_buffer [concat [lrange $sinks 0 $half-1] $others] $copy [lrange $sinks $half end]] {
            set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]] / [llength $group])}]
            set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]] / [llength $group])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        incr split_this_pass
    }
    incr split_count $split_this_pass
    if {$split_this_pass == 0} break
}
puts "cts: $split_count leaves split at a span of $leaf_span_limit um, $moved_count leaf buffers moved to their flops"

# Move registers off the tree's upper nets
# The builder can leave a register on a net that also drives clock buffers:
# fill_tag_q[4]_reg sat on clknet_3_0_0_clk_regs, a net that spans the tree's
# upper level, and read 64.1 ps of clock slew at TT against 60 in the fourth
# run's sign-off. Each such register joins the leaf of its net's nearest
# child buffer, and so the next level down until it reaches a leaf.
proc clock_buffer_children {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
        lappend children $inst
    }
    return $children
}
set lifted 0
for {set pass 0} {$pass < 6} {incr pass} {
    set lifted_this_pass 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set children [clock_buffer_children $net]
        if {[llength $children] == 0} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^S?DF} [[$inst getMaster] getName]]} continue
            lassign [pin_centre $iterm] x y
            set best ""
            set best_distance inf
            foreach child $children {
                set box [$child getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
                if {$distance < $best_distance} {
                    set best $child
                    set best_distance $distance
                }
            }
            set leaf [[$best findITerm Y] getNet]
            puts [format "cts: %s moved from upper net %s to %s (%.1f um from %s)" [$inst getName] [$net getName] \
                      [$leaf getName] [expr {$best_distance / double($dbu)}] [$best getName]]
            $iterm disconnect
            $iterm connect $leaf
            incr lifted_this_pass
        }
    }
    incr lifted $lifted_this_pass
    if {$lifted_this_pass == 0} break
}
puts "cts: $lifted register moves off upper tree nets"
estimate_parasitics -placement
report_stage 5_cts_tree
report_clock_tree 5_cts_tree

# Budget the ports from the tree's arrival
# The SDC measures the registers' mean clock arrival once the tree is built,
# so it is read again here before any repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 5_cts_budgets
report_corners 5_cts_budgets

# Repair hold at both corners
# The kit's delay cells (HB*) are freed for this step alone. A chain link
# between leaves or an SRAM input (50 ps of hold) then takes one cell
# instead of a string of buffers.
proc repair_hold {} {
    global cts_hold_cells cts_hold_margin cts_hold_buffer_percent place_max_utilization
    unset_dont_use [get_lib_cells $cts_hold_cells]
    repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $place_max_utilization \
        -max_buffer_percent $cts_hold_buffer_percent
    set_dont_use [get_lib_cells $cts_hold_cells]
}

# Repair setup, then hold
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -max_utilization $place_max_utilization
repair_hold

# Legalize, then mend the hold that legalization lost
detailed_placement
estimate_parasitics -placement
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_stage 5_cts
report_corners 5_cts
report_clock_tree 5_cts
check_slvt_share $place_slvt_budget
write_checkpoint 5_cts.odb
