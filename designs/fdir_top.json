{
  "top": "fdir_top",
  "files": [
    "rtl/fdir_pkg.sv",
    "rtl/fdir_clock_gate.sv",
    "rtl/fdir_sync.sv",
    "rtl/fdir_reset_sync.sv",
    "rtl/fdir_sram.sv",
    "rtl/fdir_row_map.sv",
    "rtl/fdir_slice.sv",
    "rtl/fdir_broadcast.sv",
    "rtl/fdir_lane_select.sv",
    "rtl/fdir_crc32.sv",
    "rtl/fdir_engine.sv",
    "rtl/fdir_command_port.sv",
    "rtl/fdir_ring_node.sv",
    "rtl/fdir_registers.sv",
    "rtl/fdir_ring_handshake.sv",
    "rtl/fdir_ring.sv",
    "rtl/fdir_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fakeram_256x128",
    "fdir_slice"
  ],
  "bench": {
    "top": "fdir_top_tb",
    "files": [
      "tb/fdir_model_pkg.sv",
      "tb/fdir_ring_host.sv",
      "tb/fdir_top_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset +ring_ns=1.37",
      "+test=ring_reset +ring_ns=1.37",
      "+test=commands +ring_ns=1.37",
      "+test=fill +ring_ns=1.37",
      "+test=frames +ring_ns=1.37",
      "+test=handshake +ring_ns=1.37",
      "+test=random +ring_ns=1.37 +seed=1",
      "+test=random +ring_ns=1.37 +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fdir_model_pkg.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/fdir_top/config.mk",
    "sdc": [
      "constraints/fdir_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
