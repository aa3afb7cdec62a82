# Partition views and port stages

# Read the partition's timing view at each corner
# The common loader reads macros by kit name only, so the partition's own
# views are read here, after the netlist is linked.
proc read_engine_views {} {
    foreach corner $::flow_corners {
        read_liberty -corner $corner $::engine_views/sce_engine_[string tolower $corner].lib
    }
}

# Find the scan flops behind a net, through buffers and inverters
proc flops_through {net direction} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {$direction eq "back" && ![$iterm isOutputSignal]} continue
            if {$direction eq "forward" && ![$iterm isInputSignal]} continue
            if {[string match SDFH* [$master getName]]} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                set next [$inst findITerm [expr {$direction eq "back" ? "A" : "Y"}]]
                if {[$next getNet] ne "NULL"} { lappend nets [$next getNet] }
            }
        }
    }
    return $found
}

# Map each port-stage flop to its engine and pin
# A port-stage flop drives an engine input or takes an engine output. The
# result holds {flop {engine pin_x pin_y}} for flops that serve exactly one
# engine, and leaves out shared ones such as the merged engine reset.
proc port_stages {} {
    set claims {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sce_engine"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "clk" || [string match scan_* $pin]} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            foreach flop [flops_through $net [expr {[$iterm isInputSignal] ? "back" : "forward"}]] {
                if {![dict exists $claims $flop]} {
                    dict set claims $flop [list $inst $pin_x $pin_y]
                } elseif {[lindex [dict get $claims $flop] 0] ne $inst} {
                    dict set claims $flop shared
                }
            }
        }
    }
    return [dict filter $claims script {flop claim} { expr {$claim ne "shared"} }]
}
