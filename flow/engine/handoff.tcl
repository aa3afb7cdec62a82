# sce_engine hand-off: constraints of one mode, and the netlist

# The SDC is read again on the routed source's extracted wires with the
# clocks propagated, as the ECO rounds read it, since its port budgets count
# from the registers' mean clock arrival at the moment it is read. The port
# drivers stay in, so that the file is sign-off's own. SIGNOFF_MODE names
# the mode and CLK_PERIOD the period of the database (980.4 ps for the base,
# 943.4 ps for the ECO database). The function-mode session also writes the
# netlist without fill and taps, as the top's views do.
source flow/common/open.tcl
set ::clock_tree_built 1
set source $::env(VIEW_SOURCE)
set mode $::env(SIGNOFF_MODE)
set views_dir $::env(VIEWS_DIR)
open_checkpoint $level_dir/$source
set spef $level_dir/[file rootname $source].spef
foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
}
set_propagated_clock [all_clocks]
read_constraints
set_propagated_clock [all_clocks]
file mkdir $views_dir
set sdc $views_dir/${level}_$mode.sdc
write_sdc -no_timestamp -digits 3 $sdc
puts "views: wrote $sdc at [get_property [get_clocks clk] period] ps"
if {$mode eq "func"} {
    set netlist $views_dir/$level.v
    write_verilog -remove_cells {FILLER* TAPCELL*} $netlist
    puts "views: wrote $netlist"
}
