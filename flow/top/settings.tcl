# sce_top settings

# Implementation period in ps, tighter than sign-off's 980.4
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 943}]

# Partition views
set engine_views [expr {[info exists ::env(ENGINE_VIEWS)] ? $::env(ENGINE_VIEWS) : "build/sce_engine/views"}]

# Synthesis
set synth_vts {R L}
set synth_flop_vt R
set synth_macros {fakeram_256x128 fakeram7_256x32}
set synth_blackboxes {sce_engine}
set synth_dont_use {*_ASAP7_75t_SL}
set synth_options {}
set synth_extra_maps {}
set synth_abc_script ""
set synth_delay_target $clk_period
set synth_abc_driver BUFx2_ASAP7_75t_R
set synth_abc_load 3.9
set synth_tie_high {TIEHIx1_ASAP7_75t_R H}
set synth_tie_low {TIELOx1_ASAP7_75t_R L}
set synth_buffer {BUFx2_ASAP7_75t_R A Y}

# Every OpenROAD stage
set flow_corners {SS FF}
set flow_macros $synth_macros
set flow_block_lefs [list $engine_views/sce_engine.lef]
set flow_tap_cell TAPCELL_ASAP7_75t_R
set flow_signal_layers M2-M7
set flow_clock_layers M4-M7

# Floorplan
set floorplan_margin 1.08
set floorplan_channel 6.0
set floorplan_leg_margin {6.0 5.0}
set floorplan_strip 30.0
set floorplan_macro_halo {2.0 2.0}
set floorplan_field_inset 10.0
set floorplan_field_clearance 10.0
set floorplan_pair_channel 22.0
set floorplan_pair_gap 4.0
set floorplan_list_offset 20.0
set floorplan_pin_min_distance 0.384

# Power grid
set pdn_m5 {0.12 0.072 5.4 0.3}
set pdn_m6 {0.288 0.096 5.4 0.513}
set pdn_m7 {0.544 4.856 10.8 2.0}
set pdn_bump_pitch 50.0
set pdn_bump_strap 1.6
# M8 and M9 carry supply only. With one 1.6 um strap a rail every 50 um, the
# first sign-off read 8% of drop, so both run a pair every 10 um, a fifth of
# the bump pitch, which keeps a strap of each rail under each of its bumps.
set pdn_mesh_pitch 10.0
# Cuts between M8 and M9 at each crossing, in rows and columns
set pdn_mesh_cuts 8

# Scan
# The top's own chains follow the engines' 32, eight on clk and one on apb_pclk.
set scan_skip_patterns {*.stage1_n_reg *.stage2_n_reg}
set scan_first_stage_patterns {*.stage1_reg {*.stage1\[*\]_reg}}
set scan_domains {{clk 32 8} {apb_pclk 40 1}}
set scan_band 8.0
set scan_max_length 1500

# Placement
set place_density 0.55
set place_slvt_cells *_ASAP7_75t_SL
set place_setup_margin 0
set place_max_utilization 70
set place_slvt_budget 25

# Clock tree
# flow/top/5_cts.tcl builds the tree by design: a buffer at each clock port
# and a trunk to the root, the ungated registers and each clock gate's own
# registers built as trees of their own, then gates, SRAMs and partitions
# joined by chains from the tree's buffers, the partitions started early by
# their own insertion delay from the views, and every group of sinks padded
# with delay cells to the latest group (runs/sce_top_tree.rst).
set cts_wire_layers {M5 M6}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 16
set cts_cluster_diameter 30
set cts_sram_clock_pin clk
set cts_clock_ports {clk apb_pclk}
set cts_delay_buffer_derate 0.5
# Sink slew at SS, on the tree stage's estimated wires, above which a clock
# driver is upsized or a register gets a buffer of its own (sign-off allows
# 60 ps at TT). With 70 here the fourth top's routed leaves of one gated
# subtree read up to 74.5 ps at SS and 71.7 ps at TT (23 registers behind
# BUFx12f drivers with 9 to 15 loads).
set cts_sink_slew_limit 55
set cts_hold_margin 10
set cts_hold_buffer_percent 40
set cts_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
# M2 is derated most, to leave room for pin access: on the seventh top's
# global-route database the detailed router's first pass left 11,374
# markers in 2 h 50 min of CPU, against 12,661 in 4 h 5 min at 0.2 on every
# layer (runs/sce_engine_route.rst).
set route_layer_adjustment {M2 0.4 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_setup_margin 0
# Hold misses of up to 30 ps came back after extraction with 10 ps here.
set route_hold_margin 25
# Delay cell and the most of them in series at one pin, for port paths that
# hold repair leaves (flow/top/hold.tcl)
set port_hold_cell HB4xp67_ASAP7_75t_R
set port_hold_cells_per_pin 8
# Setup slack that a hold repair must leave on the paths it delays
set route_hold_setup_margin 30
# Slew and capacitance margins of the repair on global-route parasitics, in
# percent: the routed hub wires added up to 37% of slew over the estimates.
set route_slew_margin 20
set route_cap_margin 20

# ECO on the routed top (flow/top/8_eco.tcl)
# Hold margin at SS and FF on the final stage's extracted wires: flat timing
# read the partition-output hold of the fifth top 9.9 ps worse than the
# partition views that sign-off reads (runs/flat_timing.rst).
set eco_hold_margin 12
set eco_slew_margin 10
set eco_cap_margin 10
# Share of the cells that one ECO round may add or resize (the 1.06 GHz
# rounds are held to 3% of a level's cells)
set eco_max_cell_pct 3.0

# Finishing
set final_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
