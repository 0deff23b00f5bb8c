{
  "top": "cms_top",
  "files": [
    "rtl/cms_pkg.sv",
    "rtl/cms_clock_gate.sv",
    "rtl/cms_sync.sv",
    "rtl/cms_reset_sync.sv",
    "rtl/cms_sram.sv",
    "rtl/cms_accumulator.sv",
    "rtl/cms_wedge_mask.sv",
    "rtl/cms_mask_sums.sv",
    "rtl/cms_tile.sv",
    "rtl/cms_load.sv",
    "rtl/cms_resid.sv",
    "rtl/cms_replay.sv",
    "rtl/cms_stub.sv",
    "rtl/cms_junction.sv",
    "rtl/cms_gather_root.sv",
    "rtl/cms_diffwtd_mask.sv",
    "rtl/cms_smooth_mask.sv",
    "rtl/cms_slot.sv",
    "rtl/cms_unmasked.sv",
    "rtl/cms_select.sv",
    "rtl/cms_cfg_core.sv",
    "rtl/cms_regs.sv",
    "rtl/cms_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cms_top_tb",
    "files": [
      "tb/cms_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=b2b8x8",
      "+test=malformed",
      "+test=registers",
      "+test=corner",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_timing",
      "+test=size_steps",
      "+test=shared_banks"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cms_model.py",
  "macros": [
    "fakeram_256x128",
    "cms_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cms_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
