# Flat timing session

source flow/common/kit.tcl
suppress_msg 1212 1111 1140

set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set engine_dir $::env(FLAT_ENGINE_DIR)
set label "$mode $corner"
set faults {}
set start [clock seconds]
file mkdir $out

# Record a fault, or stop on one that leaves nothing to time
# The parasitics are read twice, so a fault met again is recorded once.
proc fault {text} {
    if {$text in $::faults} {
        return
    }
    lappend ::faults $text
    puts "flat-fault: $::label $text"
}

proc stop {text} {
    fault $text
    puts "flat-session: $::label stopped"
    exit 1
}

proc progress {text} {
    puts "progress: $::label $text ([expr {[clock seconds] - $::start}] s)"
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Run a command, keeping its messages
# The messages are returned and also echoed to the log.
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    return $text
}

proc warnings_in {text} {
    regexp -all -line -inline {^Warning.*$} $text
}

# Read the kit's cells and the SRAM views for the corner
# The sequential cells come from the copies that the shell script wrote,
# whose clock gates pass the clock in shift mode. The fakeram views are
# typical only, so every corner reads the same file.
set libraries {}
foreach vt {R L SL} {
    foreach library [kit_cell_libs $corner $vt] {
        if {[string match *_SEQ_* $library]} {
            set library $::env(FLAT_LIB_DIR)/[file tail $library]
        }
        lappend libraries $library
    }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
    lappend libraries [kit_macro_lib $macro]
}
foreach library $libraries {
    if {![file exists $library]} {
        stop "no Liberty file $library"
    }
    read_liberty $library
}
progress "Liberty read"

# Read the netlists and link
# The partition comes in as its own netlist, never as its Liberty view, so
# that paths inside it are timed on its cells and wires.
set netlists [list $engine_dir/layout/final.v]
if {$level eq "top"} {
    set top_dir $::env(FLAT_TOP_DIR)
    lappend netlists $top_dir/layout/final.v
    set design sce_top
} else {
    set design sce_engine
}
foreach netlist $netlists {
    if {![file exists $netlist]} {
        stop "no netlist $netlist"
    }
    if {[catch {read_verilog $netlist} message]} {
        stop "read_verilog $netlist: $message"
    }
}
if {[catch {captured [list link_design -no_black_boxes $design]} message]} {
    stop "link of $design: $message"
}
set warnings [warnings_in $message]
if {![sta::network_is_linked]} {
    stop "link of $design failed: [lindex $warnings 0]"
}
if {[llength $warnings]} {
    fault "link of $design: [llength $warnings] warnings, first: [lindex $warnings 0]"
}

# Check that every leaf cell has Liberty and each partition is filled
set leaves 0
set bare {}
foreach cell [get_cells -hierarchical *] {
    if {![$cell is_leaf]} continue
    incr leaves
    if {[$cell liberty_cell] eq "NULL"} {
        lappend bare [get_full_name $cell]
    }
}
if {[llength $bare]} {
    stop "link: [llength $bare] black boxes, such as [join [lrange $bare 0 4] {, }]"
}
set engines {}
if {$level eq "top"} {
    foreach instance [get_cells -filter "ref_name == sce_engine" *] {
        set children 0
        set iterator [$instance child_iterator]
        while {[$iterator has_next]} {
            $iterator next
            incr children
        }
        $iterator finish
        if {[$instance is_leaf] || $children < 1000} {
            stop "link: [get_full_name $instance] holds $children cells"
        }
        lappend engines [get_full_name $instance]
    }
    if {[llength $engines] != 4} {
        stop "link: [llength $engines] sce_engine instances, not 4"
    }
}
progress "linked $design, $leaves leaf cells, partitions [join $engines {, }]"

# Name the parasitics of each level
# A partition's SPEF is read once for each instance, under its path.
set spefs {}
if {$level eq "top"} {
    lappend spefs $top_dir/parasitics/$corner.spef ""
    foreach engine $engines {
        lappend spefs $engine_dir/parasitics/$corner.spef [regsub -all {[][]} $engine {\\&}]
    }
} else {
    lappend spefs $engine_dir/parasitics/$corner.spef ""
}

proc read_parasitics {} {
    foreach {spef path} $::spefs {
        if {![file exists $spef]} {
            stop "no parasitics $spef"
        }
        set file [open $spef]
        set header [read $file 2000]
        close $file
        if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
            stop "$spef has no SPEF header"
        }
        sta::set_path_divider $divider
        set command [list read_spef $spef]
        if {$path ne ""} {
            set command [list read_spef -path $path $spef]
        }
        set failed [catch {captured $command} message]
        sta::set_path_divider /
        if {$failed} {
            stop "[join $command]: $message"
        }
        set warnings [warnings_in $message]
        if {[llength $warnings]} {
            fault "[join $command]: [llength $warnings] warnings, first: [lindex $warnings 0]"
        }
    }
}

# Tell whether a pin or port drives anything
proc drives_loads {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            return 1
        }
        set pin [sta::get_port_pin $port]
    }
    set iterator [$pin connected_pin_iterator]
    set loads 0
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $iterator finish
    return [expr {$loads > 0}]
}

# Check that every driver with loads got its wire
# A driver without parasitics is timed with no wire at all, so its paths
# would read faster than they are. Drivers that reach nothing (the tree's
# dummy loads, unused SRAM outputs) may stay unannotated.
proc check_annotation {} {
    set text [captured {report_parasitic_annotation -report_unannotated}]
    set section ""
    set counts [dict create unannotated -1 partial -1]
    set missing {}
    set floating 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set section unannotated
            dict set counts unannotated $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set section partial
            dict set counts partial $count
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            if {$section eq "partial" || [drives_loads $name]} {
                lappend missing $name
            } else {
                incr floating
            }
        } elseif {[string trim $line] ne ""} {
            fault "parasitics: unparsed annotation line: $line"
        }
    }
    if {[dict get $counts unannotated] < 0 || [dict get $counts partial] < 0} {
        stop "parasitics: report_parasitic_annotation gave no counts"
    }
    puts [format "flat: %s parasitics unannotated %d (%d without loads) partial %d" $::label \
              [dict get $counts unannotated] $floating [dict get $counts partial]]
    if {[llength $missing] > $::env(FLAT_UNANNOTATED_MAX)} {
        fault "parasitics: [llength $missing] driven nets without parasitics, such as [join [lrange $missing 0 4] {, }]"
    }
}

read_parasitics
check_annotation
progress "parasitics read"

# Read the constraints as sign-off does on a routed database
# The tree is built, so the SDC's port budgets count from the registers'
# mean arrival and every clock is propagated. The period is pinned here, since
# make exports the implementation period in CLK_PERIOD.
set ::SIGNOFF_MODE $mode
set ::CLK_PERIOD $::env(FLAT_PERIOD)
set ::clock_tree_built 1
unset -nocomplain ::env(SKIP_PORT_DRIVERS)
set sdc constraints/$design.sdc
if {[catch {captured [list source $sdc]} message]} {
    stop "$sdc: $message"
}
set warnings [warnings_in $message]
if {[llength $warnings]} {
    fault "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Read the parasitics again
# Once the SDC has asked for arrivals, each net keeps its reduced model, and
# the SDC's later port loads reach it only through a fresh read.
read_parasitics
progress "constraints read"

# Hold check_setup clean, with every register clocked and every endpoint constrained
set text [captured {check_setup -verbose}]
if {[string trim $text] ne ""} {
    fault "check_setup is not clean: [lindex [split [string trim $text] \n] 0]"
}

# Split the registers between the levels
proc inside_engine {name} {
    foreach engine $::engines {
        if {[string first $engine/ $name] == 0} {
            return 1
        }
    }
    return 0
}

if {$level eq "top"} {
    set pins [dict create top_clock {} engine_clock {} top_data {} engine_data {}]
    foreach {kind option} {clock -clock_pins data -data_pins} {
        foreach pin [all_registers $option] {
            set side [expr {[inside_engine [get_full_name $pin]] ? "engine" : "top"}]
            dict lappend pins ${side}_$kind $pin
        }
    }
    dict for {kind list} $pins {
        if {![llength $list]} {
            stop "no register $kind pins"
        }
    }
    puts [format "flat: %s registers top %d engines %d" $label \
              [llength [dict get $pins top_clock]] [llength [dict get $pins engine_clock]]]
}

# Describe a path end in one line
# A path that starts or ends on an SRAM is timed through the kit's
# typical-only view, so its figure is an estimate.
proc path_line {end} {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set line [format "slack_ps %s from %s to %s" [ps [$end slack]] $from $to]
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        if {![$pin is_top_level_port] && [string match fakeram* [[[$pin instance] liberty_cell] name]]} {
            append line " (SRAM view, estimate)"
            break
        }
    }
    return $line
}

# Report each check
# Setup is judged at the slow corner and hold at both.
set checks [expr {$corner eq "FF" ? {hold} : {setup hold}}]
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e-6} {
        fault "$check: no constrained path"
        continue
    }
    set total [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    puts "flat: $label $check wns_ps [ps $worst] tns_ps [ps $total] endpoints $failing"
    if {$worst < 0} {
        fault "$check slack [ps $worst] ps at $failing endpoints"
    }

    # List the worst endpoints
    set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    foreach end [lrange $ends 0 4] {
        puts "flat-path: $label $check [incr rank] [path_line $end]"
    }
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$check.rpt

    # Find the worst path across each side of the partitions' boundary
    if {$level ne "top"} continue
    foreach {direction from to} {top_to_engine top_clock engine_data engine_to_top engine_clock top_data} {
        set ends [find_timing_paths -path_delay $side -from [dict get $pins $from] -to [dict get $pins $to] \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            puts "flat: $label $check $direction none"
            if {$mode eq "func"} {
                fault "$check $direction: no path across the boundary"
            }
            continue
        }
        puts "flat: $label $check $direction [path_line [lindex $ends 0]]"
        report_checks -path_delay $side -from [dict get $pins $from] -to [dict get $pins $to] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${check}_$direction.rpt
    }
}
progress "timed"

puts "flat-session: $label done, [llength $faults] faults"
exit [expr {[llength $faults] > 0}]
