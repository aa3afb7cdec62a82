# Yosys synthesis of one level

yosys -import
set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
set lib_dir $::env(SYNTH_LIB_DIR)
source flow/common/kit.tcl

# Settings a level may leave out
set synth_options {}
set synth_extra_maps {}
set synth_abc_commands {}
source $::env(SETTINGS)
file mkdir $out_dir/reports $lib_dir

# Unpack the slow-corner Liberty for ABC
set liberty_files {}
foreach vt $synth_vts {
    foreach packed [kit_cell_libs SS $vt] {
        set plain $lib_dir/[file rootname [file tail $packed]]
        if {[file extension $packed] ne ".gz"} {
            set plain $lib_dir/[file tail $packed]
        }
        # Unpack under this process's own name, since two levels may
        # synthesize at once.
        if {![file exists $plain]} {
            exec gzip -dcf $packed > $plain.[pid]
            file rename -force $plain.[pid] $plain
        }
        lappend liberty_files $plain
    }
}

# Read kit cells and macros as black boxes
foreach lib $liberty_files {
    read_liberty -lib -ignore_miss_dir $lib
}
foreach macro $synth_macros {
    read_liberty -lib -ignore_miss_dir [kit_macro_lib $macro]
}

# Read the RTL
set sources {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources {*}[lsort [glob $line]]
    }
}
close $list_file
set slang_args [list --top $level --ignore-assertions]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $level

# Drop the parameters left on black-box instances
# The front end copies a black box's local parameters and genvars onto its
# instances, which OpenSTA's netlist reader rejects. A hardened block takes none.
foreach module $synth_blackboxes {
    set dump_file $::env(LEVEL_DIR)/blackbox_$module.il
    tee -q -o $dump_file dump t:$module
    set dump_channel [open $dump_file]
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+) } [read $dump_channel]] {
        if {$name ni $names} {
            lappend names $name
        }
    }
    close $dump_channel
    foreach name $names {
        setparam -unset $name t:$module
    }
}

# Elaborate and flatten within the level
set synth_args [list -flatten -top $level -noabc -booth {*}$synth_options]
foreach map $synth_extra_maps {
    lappend synth_args -extra-map $map
}
synth {*}$synth_args
opt_clean -purge

# Name every flop after the register it holds
# The names then match the RTL, so equivalence pairs registers at once.
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to the chosen flavour
set dont_use_args {}
foreach pattern $kit_dont_use {
    lappend dont_use_args -dont_use $pattern
}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
set flop_lib [lsearch -inline -glob $liberty_files *SEQ_${synth_flop_vt}VT_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay at the implementation period
setundef -zero
set constraint_file $out_dir/reports/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $synth_abc_driver"
puts $constraint "set_load $synth_abc_load"
close $constraint
set liberty_args {}
foreach lib $liberty_files {
    lappend liberty_args -liberty $lib
}
set abc_args [list {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $synth_delay_target]
if {[llength $synth_abc_commands]} {
    set abc_script {}
    foreach command $synth_abc_commands {
        lappend abc_script [string map [list { } , {{D}} $synth_delay_target] $command]
    }
    lappend abc_args -script +[join $abc_script {;}]
}
abc {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer
opt_clean -purge

# Check and write
check -assert -mapped
tee -q -o $out_dir/reports/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.part
file rename -force $out_dir/1_synth.v.part $out_dir/1_synth.v

# Count cells by flavour, flops and macros
set stat_file [open $out_dir/reports/1_synth_stat.txt]
set stat_text [read $stat_file]
close $stat_file
set cells 0
set flops 0
set macros {}
set by_vt [dict create R 0 L 0 SL 0]
foreach line [split $stat_text "\n"] {
    if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count type]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $type -> vt]} {
        incr cells $count
        dict incr by_vt $vt $count
        if {[regexp {^(DFF|SDF)} $type]} {
            incr flops $count
        }
    } elseif {[string match fakeram* $type]} {
        lappend macros $type $count
    }
}
set report [open $out_dir/reports/1_synth_cells.txt w]
puts $report "level $level"
puts $report "cells $cells"
puts $report "flops $flops"
dict for {vt count} $by_vt {
    puts $report [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
foreach {type count} $macros {
    puts $report "macro $type $count"
}
close $report
puts "synth: $level has $cells cells, $flops flops, R [dict get $by_vt R] L [dict get $by_vt L] SL [dict get $by_vt SL], macros $macros"
