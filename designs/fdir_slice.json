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
    "top": "fdir_top_tb",
    "files": [
      "rtl/fdir_sync.sv",
      "rtl/fdir_reset_sync.sv",
      "rtl/fdir_crc32.sv",
      "rtl/fdir_engine.sv",
      "rtl/fdir_command_port.sv",
      "rtl/fdir_ring_node.sv",
      "rtl/fdir_registers.sv",
      "rtl/fdir_ring_handshake.sv",
      "rtl/fdir_ring.sv",
      "rtl/fdir_top.sv",
      "tb/fdir_model_pkg.sv",
      "tb/fdir_ring_host.sv",
      "tb/fdir_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_slice[0].u_slice",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commands +ring_ns=1.37",
      "+test=fill +ring_ns=1.37",
      "+test=random +ring_ns=1.37 +seed=1"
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
