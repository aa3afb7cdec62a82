# sce_top timing ECO round 1: threshold swaps

source flow/common/open.tcl
source flow/common/extract.tcl
source flow/common/eco.tcl
source flow/top/engine_ports.tcl
source eco/round.tcl
source eco/path_cells.tcl

# Open the base copy on the engine's ECO views at the ECO period
set eco_period 943.4
open_eco_source 9_eco_base
read_engine_views
check_eco_period $eco_period
set timing_before [eco_timing]
report_stage 9_eco1_before
report_corners 9_eco1_before
set before [eco_snapshot]

# Swap cells of the failing paths
# Hold through a swapped cell keeps the ECO stage's margin at SS and FF
# (eco_hold_margin), which covers the partition pins that flat timing reads
# worse than the views, or its base value. Port paths may change too, since
# sign-off judges the top's ports against the specification's budgets.
# The target is 5 ps over the miss that sign-off reads alone: round 1 of the
# build_s12 run read unload_tready to u_unload.u_front_gate.u_icg/ENA at
# +3.2 ps and sign-off at -2.3 ps. The port budgets count from the
# register nearest the mean clock arrival (/opt/signoff/sdc.tcl); sign-off
# chooses it at one corner, the round with both corners loaded, and the two
# registers' late arrivals at SS stood 5.6 ps apart (594.3 against 599.9 ps),
# both within about 1 ps of the mean midway between early and late.
set eco_setup_target 11.0
set eco_max_cell_pct 3.0
set eco_slvt_limit 32.0
set max_cells [expr {int($eco_max_cell_pct / 100.0 * [eco_placed_cells])}]
improve_failing_paths $eco_setup_target $eco_hold_margin $max_cells faster_flavours 0
check_slvt_share $eco_slvt_limit

# Judge and report the round on the base's wires
report_eco_cells 9_eco1 $before $eco_max_cell_pct
set timing_after [eco_timing]
report_eco_timing 9_eco1 $timing_before $timing_after
check_eco_hold $timing_before $timing_after $eco_hold_margin

# Write the database, the DEF and the netlist, extract and report
close_routed_stage 9_eco1
