# sce_engine constraints (ps, fF)

# Select the mode and period
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "sce_engine.sdc: unknown mode $mode"
}

# The flow places and repairs at the 1.06 GHz period through CLK_PERIOD, so
# that the routed base keeps the slack that the timing ECO needs.
if {[info exists ::CLK_PERIOD]} {
    set func_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set func_period $::env(CLK_PERIOD)
} else {
    set func_period 980.4
}
set shift_period 10000.0
set period [expr {$mode eq "func" ? $func_period : $shift_period}]

# Define the main clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so their own arcs get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Hold the test controls
# Shift mode holds both test controls high, as the top drives them while
# the chains shift. The engine itself uses only scan_en.
set test_controls [get_ports {test_mode scan_en}]
if {$mode eq "shift"} {
    set_case_analysis 1 $test_controls
} else {
    # Function mode holds both test controls low, as the top drives them.
    set_case_analysis 0 $test_controls
}

# Drive and load the ports
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists ::env(SKIP_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $outputs

# Budget the ports
# Every port is registered at its pin on both sides, so half the period is
# given to the neighbour. In shift mode the scan ports set the budget, 45%
# of the shift period, and the other ports take the same.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$mode eq "func" ? 0.5 * $period : 0.45 * $period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
