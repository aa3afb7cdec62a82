# sce_engine routed database

# The detailed route's database becomes the routed one. Markers that the
# router left are listed here and in the stage's report and are judged by
# sign-off's routing check: re-routing their nets in a new session (the mend
# of 2031fff) rerouted the whole block, took 21 minutes a pass on 8 threads
# and left 145 markers after its first pass, against 2 before it.
source flow/common/open.tcl
source flow/common/markers.tcl
set ::clock_tree_built 1
open_checkpoint $level_dir/6_2_droute.odb
set_propagated_clock [all_clocks]

set markers [read_markers $level_dir/reports/6_2_droute_drc.rpt]
list_markers $markers $level_dir/reports/6_route_markers.txt

check_antennas -report_file $level_dir/reports/6_antenna_routed.rpt
report_stage 6_route
write_checkpoint 6_route.odb
