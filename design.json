{
  "top": "sce_top",
  "files": ["rtl/sce_pkg.sv", "rtl/sce_sync.sv", "rtl/sce_reset_sync.sv", "rtl/sce_clock_gate.sv",
            "rtl/sce_sram_bank.sv", "rtl/sce_sram_list.sv", "rtl/sce_sram_tile.sv", "rtl/sce_sram_weight.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.9804, "target_ns": 0.9804},
             {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {"top": "sce_top_tb", "files": ["tb/sce_top_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/sce_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "fakeram7_128x64", "sce_engine"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/sce_top.sdc"]},
  "goal": {"figure": "step_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
