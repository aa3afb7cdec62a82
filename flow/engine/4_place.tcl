# sce_engine timing repair and detailed placement

source flow/common/open.tcl
open_checkpoint $level_dir/4_1_gplace.odb

# Give every constant pin a tie cell of its own
foreach tie [list $synth_tie_low $synth_tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
report_stage 4_place_design

# Repair setup
# SLVT is allowed here, and its share is checked afterwards against the base
# budget, which leaves ECO headroom under the specification's cap.
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -max_utilization $place_max_utilization

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Check supplies of the placed cells
global_connect
check_supplies

report_stage 4_place
check_slvt_share $place_slvt_budget
write_checkpoint 4_place.odb
write_def $level_dir/4_place.def
