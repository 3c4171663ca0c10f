{
  "top": "fdir_slice",
  "files": [
    "rtl/fdir_pkg.sv",
    "rtl/fdir_clock_gate.sv",
    "rtl/fdir_sram.sv",
    "rtl/fdir_row_map.sv",
    "rtl/fdir_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "macros": [
    "fakeram_256x128"
  ],
  "bench": {
    "top": "fdir_slice_tb",
    "files": [
      "tb/fdir_model_pkg.sv",
      "tb/fdir_slice_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+slice=0 +seed=1",
      "+slice=5 +seed=2",
      "+slice=7 +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fdir_model_pkg.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/fdir_slice/config.mk",
    "sdc": [
      "constraints/fdir_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
