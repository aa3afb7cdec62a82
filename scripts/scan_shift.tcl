# Netlist for the scan shift run

source flow/common/ports.tcl
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
name_port_nets

# Drop taps, fill and other cells without logic
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {[$master getType] in {CORE BLOCK} && $signals > 0} continue
    odb::dbInst_destroy $inst
    incr removed
}
puts "netlist: $removed physical-only cells left out"

# Break one chain on request
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
    lassign $::env(SCAN_BREAK) chain position
    set flops {}
    set current -1
    set report [open $::env(SCAN_CHAINS)]
    while {[gets $report line] >= 0} {
        if {[regexp {^chain ([0-9]+) } $line -> current]} continue
        # the database keeps the brackets of a name escaped
        if {$current == $chain && [string index $line 0] ne "#"} {
            lappend flops [string map [list \[ \\\[ \] \\\]] [string trim $line]]
        }
    }
    close $report
    set flop [$block findInst [lindex $flops $position]]
    set skipped [$block findInst [lindex $flops [expr {$position - 1}]]]
    if {$flop eq "NULL" || $skipped eq "NULL"} {
        error "chain $chain has no flops at $position"
    }
    set scan_in [$flop findITerm SI]
    $scan_in disconnect
    $scan_in connect [[$skipped findITerm SI] getNet]
    puts "netlist: SI of [$flop getName] joined to that of [$skipped getName], one flop short in chain $chain"
}

write_verilog $::env(SCAN_NETLIST)

# Write a port-only module for each macro and partition
set stubs [open $::env(SCAN_STUBS) w]
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [$master getName] ni $masters} {
        lappend masters [$master getName]
    }
}
foreach name $masters {
    set widths [dict create]
    set directions [dict create]
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set bit -1
        regexp {^(.*)\[([0-9]+)\]$} $pin -> pin bit
        if {![dict exists $widths $pin] || [dict get $widths $pin] < $bit + 1} {
            dict set widths $pin [expr {$bit + 1}]
        }
        dict set directions $pin [string tolower [$mterm getIoType]]
    }
    set ports {}
    dict for {pin width} $widths {
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        lappend ports "  [dict get $directions $pin] $range$pin"
    }
    puts $stubs "module $name ("
    puts $stubs [join $ports ",\n"]
    puts $stubs ");"

    # stand a partition's chains in as one inverting flop each
    if {[dict exists $widths scan_in] && [dict exists $widths scan_en] && [dict exists $widths clk]} {
        set width [dict get $widths scan_in]
        puts $stubs "  reg \[[expr {$width - 1}]:0\] stage;"
        puts $stubs "  always @(posedge clk) if (scan_en) stage <= ~scan_in;"
        puts $stubs "  assign scan_out = stage;"
        puts "netlist: $name chains stand in as one flop each"
    }
    puts $stubs "endmodule\n"
}
close $stubs
puts "netlist: black boxes for [join $masters {, }]"
