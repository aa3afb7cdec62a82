{
  "top": "sce_top",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sram_bank.sv",
    "rtl/sce_sram_list.sv",
    "rtl/sce_sram_tile.sv",
    "rtl/sce_sram_weight.sv",
    "rtl/sce_engine.sv",
    "rtl/sce_engine_fill.sv",
    "rtl/sce_engine_mac.sv",
    "rtl/sce_engine_params.sv",
    "rtl/sce_engine_requant.sv",
    "rtl/sce_engine_sequencer.sv",
    "rtl/sce_engine_window.sv",
    "rtl/sce_reset_ctrl.sv",
    "rtl/sce_apb_regs.sv",
    "rtl/sce_start_cdc.sv",
    "rtl/sce_job_ctrl.sv",
    "rtl/sce_mask_reducer.sv",
    "rtl/sce_load_stream.sv",
    "rtl/sce_unload_stream.sv",
    "rtl/sce_dispatcher.sv",
    "rtl/sce_halo_gen.sv",
    "rtl/sce_bank_arbiter.sv",
    "rtl/sce_crossbar.sv",
    "rtl/sce_gather.sv",
    "rtl/sce_bank_port.sv",
    "rtl/sce_route_stage.sv",
    "rtl/sce_route.sv",
    "rtl/sce_scatter.sv",
    "rtl/sce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9804,
      "target_ns": 0.9804
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sce_top_tb",
    "files": [
      "tb/sce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=masks",
      "+test=stalls",
      "+test=apb",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_random",
      "+test=sweep_start",
      "+test=sweep_done",
      "+test=capture",
      "+test=reset_apb_access",
      "+test=reset_apb_start"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "sce_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sce_top.sdc"
    ]
  },
  "goal": {
    "figure": "step_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}