{
  "top": "fdir_top",
  "files": [
    "build/revb/rtl/fdir_pkg.sv",
    "build/revb/rtl/fdir_clock_gate.sv",
    "build/revb/rtl/fdir_sync.sv",
    "build/revb/rtl/fdir_reset_sync.sv",
    "build/revb/rtl/fdir_sram.sv",
    "build/revb/rtl/fdir_row_map.sv",
    "build/revb/rtl/fdir_slice.sv",
    "build/revb/rtl/fdir_broadcast.sv",
    "build/revb/rtl/fdir_lane_select.sv",
    "build/revb/rtl/fdir_crc32.sv",
    "build/revb/rtl/fdir_engine.sv",
    "build/revb/rtl/fdir_command_port.sv",
    "build/revb/rtl/fdir_ring_node.sv",
    "build/revb/rtl/fdir_registers.sv",
    "build/revb/rtl/fdir_ring_handshake.sv",
    "build/revb/rtl/fdir_ring.sv",
    "build/revb/rtl/fdir_top.sv"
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
      "build/revb/tb/fdir_model_pkg.sv",
      "build/revb/tb/fdir_ring_host.sv",
      "build/revb/tb/fdir_top_tb.sv"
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
      "+test=random +ring_ns=1.37 +seed=2",
      "+test=fragment_miss +ring_ns=1.37",
      "+test=insert_failed +ring_ns=1.37",
      "+test=insert_failed_meet +ring_ns=1.37"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revb/tb/fdir_model_pkg.sv",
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
