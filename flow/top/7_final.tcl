# sce_top fill and final database

source flow/common/open.tcl
source flow/top/engine_ports.tcl
source flow/common/extract.tcl
source flow/common/ports.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
open_checkpoint $level_dir/6_route.odb
read_engine_views
name_port_nets
check_name_clashes
set_propagated_clock [all_clocks]

# Fill every gap in the rows
fill_rows $final_fill_cells

# Write the database, the DEF and the netlist, extract and report
close_routed_stage 7_final
