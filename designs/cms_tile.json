{
  "top": "cms_tile",
  "files": [
    "rtl/cms_pkg.sv",
    "rtl/cms_clock_gate.sv",
    "rtl/cms_accumulator.sv",
    "rtl/cms_wedge_mask.sv",
    "rtl/cms_mask_sums.sv",
    "rtl/cms_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cms_tile_tb",
    "files": [
      "tb/cms_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 40,
    "plusargs": [
      "+tile_id=0",
      "+tile_id=1 +stall=1",
      "+tile_id=2",
      "+tile_id=3 +stall=1",
      "+tile_id=4",
      "+tile_id=5 +stall=1",
      "+tile_id=6",
      "+tile_id=7 +stall=1",
      "+tile_id=2 +test=reset",
      "+tile_id=5 +test=reset +stall=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cms_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cms_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_latency",
    "claimed": 7
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
