# Port net names

# Give each port's net the port's name
# buffer_bare_ports moves a buffered port to a new net and leaves the port's
# name on the inner one. A Verilog netlist joins a net to the port of the
# same name, which would short the buffer, so the names are swapped before
# any netlist is written.
proc name_port_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getName] eq $name} continue
        set inner [$block findNet $name]
        if {$inner ne "NULL"} {
            $inner rename "[$net getName]_core"
        }
        $net rename $name
        incr renamed
    }
    puts "ports: $renamed port nets renamed after their ports"
}

# Stop on a net that bears an instance's name
# Verilog keeps nets and instances in one name space, so such a netlist is
# refused by its readers (Yosys stopped the top's gate simulation on the
# final netlist of the fourth early-view top at clkbuf_leaf_10_clk_p1_pad_1,
# a delay cell of the tree stage and its output net).
proc check_name_clashes {} {
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            lappend clashes [$net getName]
        }
    }
    if {[llength $clashes]} {
        error "ports: [llength $clashes] nets bear an instance's name: [lrange $clashes 0 9]"
    }
    puts "ports: no net bears an instance's name"
}
