# sce_top sources; sce_engine is read for its ports and kept as a black box
rtl/sce_pkg.sv
rtl/sce_reset_sync.sv
rtl/sce_sync.sv
rtl/sce_clock_gate.sv
rtl/sce_sram_bank.sv
rtl/sce_sram_list.sv
macros/fakeram7_64x256.v
macros/fakeram7_128x64.v
rtl/sce_sram_tile.sv
rtl/sce_sram_weight.sv
rtl/sce_engine*.sv
rtl/sce_reset_ctrl.sv
rtl/sce_apb_regs.sv
rtl/sce_start_cdc.sv
rtl/sce_job_ctrl.sv
rtl/sce_mask_reducer.sv
rtl/sce_load_stream.sv
rtl/sce_unload_stream.sv
rtl/sce_dispatcher.sv
rtl/sce_halo_gen.sv
rtl/sce_bank_arbiter.sv
rtl/sce_crossbar.sv
rtl/sce_gather.sv
rtl/sce_bank_port.sv
rtl/sce_route_stage.sv
rtl/sce_route.sv
rtl/sce_scatter.sv
rtl/sce_top.sv
