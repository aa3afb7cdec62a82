# sce_engine timing repair and detailed placement

source flow/common/open.tcl
open_checkpoint $level_dir/4_1_gplace.odb

# Give every constant pin a tie cell of its own
foreach tie [list $synth_tie_low $synth_tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# Buffer the ports that meet a cell directly (the stitched scan ports)
buffer_bare_ports [lindex $synth_buffer 0] [list $cts_clock_port]
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# repair_design leaves nets under case analysis alone, so scan_en and
# test_mode, which reach every scan flop and clock gate, are released while it
# runs. Left alone, scan_en carried 7.8 pF at the engine's pin.
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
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
