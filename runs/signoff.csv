name,figure,value
sce_engine,bench_mac_lanes,16
sce_engine,bench_step_cycles,2356
sce_engine,cell_area_um2,5649.08
sce_engine,core_area_um2,19360.4
sce_engine,die_area_um2,20002.4
sce_engine,excepted_endpoints,0
sce_engine,exceptions,2
sce_engine,hold_slack_ns,0.00449
sce_engine,period_ns,0.9804
sce_engine,power_mw,38.6512
sce_engine,setup_slack_ns,0.017207
sce_engine,synth_cells,27963
sce_engine,timed_endpoints,27648
sce_engine,wire_length_um,242758
sce_engine_eco,bench_mac_lanes,16
sce_engine_eco,bench_step_cycles,2356
sce_engine_eco,cell_area_um2,5649.08
sce_engine_eco,core_area_um2,19360.4
sce_engine_eco,die_area_um2,20002.4
sce_engine_eco,eco_cells_touched_pct,0.0238828
sce_engine_eco,excepted_endpoints,0
sce_engine_eco,exceptions,2
sce_engine_eco,hold_slack_ns,0.00449
sce_engine_eco,period_ns,0.9434
sce_engine_eco,power_mw,39.4533
sce_engine_eco,setup_slack_ns,0.005481
sce_engine_eco,synth_cells,27963
sce_engine_eco,timed_endpoints,27648
sce_engine_eco,wire_length_um,242758
sce_top,bench_mac_lanes,16
sce_top,bench_step_cycles,2356
sce_top,cell_area_um2,6366.74
sce_top,core_area_um2,194621
sce_top,die_area_um2,196532
sce_top,excepted_endpoints,1100
sce_top,exceptions,10
sce_top,hold_slack_ns,0.004721
sce_top,max_delays_ns,0.9804
sce_top,period_ns,0.9804
sce_top,power_mw,220.944
sce_top,setup_slack_ns,0.01378
sce_top,step_ratio,1.02257
sce_top,synth_cells,30140
sce_top,timed_endpoints,31080
sce_top,wire_length_um,619038
sce_top_eco,bench_mac_lanes,16
sce_top_eco,bench_step_cycles,2356
sce_top_eco,cell_area_um2,6366.74
sce_top_eco,core_area_um2,194621
sce_top_eco,die_area_um2,196532
sce_top_eco,eco_cells_touched_pct,0.0112526
sce_top_eco,excepted_endpoints,1100
sce_top_eco,exceptions,10
sce_top_eco,hold_slack_ns,0.004721
sce_top_eco,max_delays_ns,1.9238
sce_top_eco,period_ns,0.9434
sce_top_eco,power_mw,225.376
sce_top_eco,setup_slack_ns,0.013819
sce_top_eco,step_ratio,1.02257
sce_top_eco,synth_cells,30140
sce_top_eco,timed_endpoints,31080
sce_top_eco,wire_length_um,619021
