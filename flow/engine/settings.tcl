# sce_engine settings

# Implementation period in ps, tighter than sign-off's 980.4
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 943}]

# Synthesis
set synth_vts {R L}
set synth_flop_vt L
set synth_macros {fakeram7_64x256 fakeram7_128x64}
set synth_blackboxes {}
set synth_dont_use {*_ASAP7_75t_SL}

# Carry-save adder trees and Kogge-Stone carries for the MAC and requantizer,
# and ABC's delay mapper with gate sizing to the period. The kit's default
# mapping left those paths about 400 ps longer.
set synth_options {-arith_tree}
set synth_extra_maps {+/choices/kogge-stone.v}
set synth_abc_commands {
    strash {&get -n} {&fraig -x} &put scorr dc2 strash {dch -f}
    {map -D {D}} topo {buffer -c} {upsize -c -D {D}} {dnsize -c -D {D}} {stime -p}
}

# ABC times only the gates between flops, without clock-to-output, setup,
# uncertainty, derates or wires, so its target is 60% of the period.
set synth_delay_target [expr {round(0.6 * $clk_period)}]
set synth_abc_driver BUFx2_ASAP7_75t_R
set synth_abc_load 3.9
set synth_tie_high {TIEHIx1_ASAP7_75t_R H}
set synth_tie_low {TIELOx1_ASAP7_75t_R L}
set synth_buffer {BUFx2_ASAP7_75t_R A Y}

# Every OpenROAD stage
set flow_corners {SS FF}
set flow_macros $synth_macros
set flow_block_lefs {}
set flow_tap_cell TAPCELL_ASAP7_75t_R
set flow_signal_layers M2-M5
set flow_clock_layers M4-M5

# Floorplan
set floorplan_utilization 0.54
set floorplan_growth 0.33
set floorplan_aspect 0.5
set floorplan_margin 1.08
set floorplan_macro_halo {2.0 2.0}
set floorplan_partial_sum_pattern *u_psum*
set floorplan_weight_lift 10.0
# Gap between the stacked tile buffers, one placement band of 2.16 um
set floorplan_tile_gap 2.16
set floorplan_pin_inset 4.0
set floorplan_pin_max_tracks 8
set floorplan_pin_groups {
    {fill_valid fill_kind fill_slot fill_tag* fill_data* step_* slot_free*}
    {scan_in* test_mode scan_en rst_n clk ready idle scan_out*}
    {res_credit res_valid res_tile* res_row* res_chan* res_data*}
}

# Power grid
set pdn_ring_width 0.12
set pdn_ring_spacing 0.072
set pdn_ring_offset 0.084
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 1.35

# Scan
set scan_skip_patterns {*.stage1_n_reg *.stage2_n_reg}
set scan_first_stage_patterns {*.stage1_reg *.stage1\[*\]_reg}
set scan_domains {{clk 0 8}}
set scan_band 8.0
set scan_max_length 1500

# Placement
set place_density 0.62
set place_padding 0
set place_setup_margin 0
set place_max_utilization 70
set place_slvt_budget 25

# Clock tree
# LVT buffers, BUFx12f at the root. Leaf clusters of 16 flops within 30 um
# keep each leaf buffer's load near 20 fF, so the clock pins' slew stays well
# under the 60 ps limit at the typical corner.
set cts_wire_layers {M4 M5}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 16
set cts_cluster_diameter 30
set cts_sram_clock_pin clk
set cts_clock_port clk

# The builder balances the ungated registers against the clock gates'
# branches with delay buffers, and at full strength it put them about 50 ps
# after the gated flops. Half the delay lands them together.
set cts_delay_buffer_derate 0.5

# The flat run across both levels reads hold inside a block 4 to 6 ps worse
# than the block alone.
set cts_hold_margin 6
set cts_hold_buffer_percent 40
set cts_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
# At a derating of 0.25 the global route overflowed by 325 at the pin edges
# of the partial-sum memory and the tile buffers, while the block as a whole
# used 24% of its tracks. A derating of 0.1 routes it without overflow. M2
# takes 0.4, to leave room for pin access: the detailed router's first pass
# then left 11,503 markers in 2 h 11 min of CPU, against 12,284 in 2 h 33
# min at 0.1 (runs/sce_engine_route.rst).
set route_layer_adjustment {M2 0.4 M3 0.2 M4 0.1 M5 0.1}

# Repair on global-route parasitics. The hold margin covers the 6 ps that
# the flat run reads worse than the block, and the spread between global
# route and extraction (the routed engine read FF hold 6.4 ps worse than its
# placement-time repair had left it).
set route_setup_margin 0
set route_hold_margin 10

# Finishing
set final_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
