name,figure,value
sce_engine,bench_mac_lanes,16
sce_engine,bench_step_cycles,2356
sce_engine,cell_area_um2,5668.84
sce_engine,core_area_um2,19360.4
sce_engine,die_area_um2,20002.4
sce_engine,excepted_endpoints,0
sce_engine,exceptions,2
sce_engine,hold_slack_ns,0.00396
sce_engine,period_ns,0.9804
sce_engine,power_mw,38.5819
sce_engine,setup_slack_ns,0.025581
sce_engine,synth_cells,27963
sce_engine,timed_endpoints,27648
sce_engine,wire_length_um,241579
