{
  "top": "ppe_tile",
  "files": [
    "rtl/ppe_pkg.sv",
    "rtl/ppe_sram_256x32.sv",
    "rtl/ppe_tile_fetch.sv",
    "rtl/ppe_tile_decode.sv",
    "rtl/ppe_tile_regfile.sv",
    "rtl/ppe_tile_execute.sv",
    "rtl/ppe_tile_header.sv",
    "rtl/ppe_tile_memory.sv",
    "rtl/ppe_tile_command.sv",
    "rtl/ppe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ppe_tb",
    "files": [
      "rtl/ppe_sync.sv",
      "rtl/ppe_clkgate.sv",
      "rtl/ppe_clkrst.sv",
      "rtl/ppe_pipe.sv",
      "rtl/ppe_slice.sv",
      "rtl/ppe_sram_256x64.sv",
      "rtl/ppe_sram_256x128.sv",
      "rtl/ppe_ingress_buffer.sv",
      "rtl/ppe_ingress_cells.sv",
      "rtl/ppe_ingress.sv",
      "rtl/ppe_payload.sv",
      "rtl/ppe_dispatch_order.sv",
      "rtl/ppe_dispatch_window.sv",
      "rtl/ppe_dispatch.sv",
      "rtl/ppe_state_arbiter.sv",
      "rtl/ppe_state.sv",
      "rtl/ppe_egress_fifo.sv",
      "rtl/ppe_egress_oldest.sv",
      "rtl/ppe_egress.sv",
      "rtl/ppe_axil.sv",
      "rtl/ppe_csr.sv",
      "rtl/ppe_top.sv",
      "tb/ppe_tb_pkg.sv",
      "model/ppe_model.sv",
      "tb/ppe_scoreboard.sv",
      "tb/ppe_axis_source.sv",
      "tb/ppe_axis_sink.sv",
      "tb/ppe_axil_master.sv",
      "tb/ppe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=reset_both",
      "+test=host",
      "+test=isa",
      "+test=oversize",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ppe_model.sv",
  "macros": [
    {
      "name": "fakeram7_256x32",
      "model": "sim/fakeram7_256x32.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ppe_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_100_packets",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
