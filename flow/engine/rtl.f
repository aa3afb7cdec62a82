rtl/sce_pkg.sv
rtl/sce_reset_sync.sv
rtl/sce_sync.sv
rtl/sce_clock_gate.sv
rtl/sce_sram_tile.sv
rtl/sce_sram_weight.sv
rtl/sce_engine*.sv
