# sce_top constraints (ps, fF)

# Mode and period
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "sce_top.sdc: unknown mode $mode"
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
set apb_period 10000.0

# Main clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so their own arcs get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Test controls
set test_controls [get_ports {test_mode scan_en}]
if {$mode eq "shift"} {
    # Shift mode holds both test controls high, so that every chain shifts
    # and both reset synchronizers are bypassed.
    set_case_analysis 1 $test_controls
} else {
    # Function mode holds both test controls low, as the chip drives them.
    set_case_analysis 0 $test_controls
}

# Port drivers and loads
# The hand-off timing views are written without drivers, since
# write_timing_model would count the clock port's driver into every arc.
if {![info exists ::env(SKIP_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Ports by clock
# Scan chain 40 belongs to the APB domain, every other chain to clk.
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[40]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out[40]}]
set clk_inputs [get_ports {load_tvalid load_tlast load_tdest load_tdata* unload_tready test_mode scan_en}]
set clk_outputs [get_ports {load_tready unload_tvalid unload_tlast unload_tdata*}]
foreach port [get_ports {scan_in* scan_out*}] {
    set name [get_full_name $port]
    if {[string match {*\[40\]} $name]} continue
    if {[string match scan_in* $name]} {
        lappend clk_inputs $port
    } else {
        lappend clk_outputs $port
    }
}

# Port budgets
# Stream and other clk ports leave 45% of the period outside, APB ports and
# the interrupt 4.5 ns. In shift mode every port takes 45% of the shift
# period, which is the same 4.5 ns on both clocks.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]
set clk_budget [expr {0.45 * $period}]
set apb_budget [expr {$mode eq "func" ? 4500.0 : 0.45 * $apb_period}]
set_input_delay {*}$clk_outside -max $clk_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $clk_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
if {$mode eq "func"} {
    # rst_n is asserted asynchronously and reaches only the first stage of its
    # synchronizer, so it is timed from the pin, bounded to one clk period and
    # has no hold check.
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_max_delay -ignore_clock_latency $func_period -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    # apb_presetn is asserted asynchronously and reaches only the first stage
    # of its synchronizer, so it is timed from the pin, bounded to one clk
    # period and has no hold check.
    set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
    set_max_delay -ignore_clock_latency $func_period -from [get_ports apb_presetn]
    set_false_path -hold -from [get_ports apb_presetn]
} else {
    # In shift mode test_mode hands each reset pin straight to its domain's
    # reset tree, so the tester drives it like any other input of that clock.
    set_input_delay {*}$clk_outside -max $clk_budget [get_ports rst_n]
    set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$apb_outside -max $apb_budget [get_ports apb_presetn]
    set_input_delay {*}$apb_outside -min 0 [get_ports apb_presetn]
}

# Crossings between clk and apb_pclk
# Every path from clk to apb_pclk ends on a synchronizer's first stage or on
# qualified status data that the APB side reads only after a synchronized
# flag, so it is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Every path from apb_pclk to clk ends on a synchronizer's first stage or on
# the layer descriptors, which stay stable from the start request until the
# acknowledge returns, so it is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
