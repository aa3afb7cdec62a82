# sce_engine fill and final database

source flow/common/open.tcl
source flow/common/extract.tcl
source flow/common/ports.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
open_checkpoint $level_dir/6_route.odb
name_port_nets
check_name_clashes
set_propagated_clock [all_clocks]

# Fill every gap in the rows
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires over them.
fill_rows $final_fill_cells

# Write the database, the DEF and the netlist, extract and report
close_routed_stage 7_final
