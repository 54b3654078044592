{
  "top": "dedup_port",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/port_crc_fold.sv",
    "rtl/port_crc.sv",
    "rtl/port_input.sv",
    "rtl/port_strip.sv",
    "rtl/port_mask.sv",
    "rtl/port_length.sv",
    "rtl/port_sig_fifo.sv",
    "rtl/port_core_side.sv",
    "rtl/dedup_port.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/dedup_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/dedup_port/config.mk",
    "sdc": [
      "constraints/dedup_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.84,
      "target_ns": 0.84
    },
    {
      "port": "clk_rx",
      "period_ns": 3.199,
      "target_ns": 3.199
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [],
  "bench": {
    "top": "dedup_tb",
    "files": [
      "rtl/sram_bank.sv",
      "rtl/event_counter.sv",
      "rtl/reg_file.sv",
      "rtl/reg_bridge_core.sv",
      "rtl/reg_bridge_hclk.sv",
      "rtl/ahb_slave.sv",
      "rtl/dedup_regs.sv",
      "rtl/clock_hub.sv",
      "rtl/landing_registers.sv",
      "rtl/lookup_arbiter.sv",
      "rtl/lookup_pipeline.sv",
      "rtl/window_slice.sv",
      "rtl/slice_timer.sv",
      "rtl/slice_roles.sv",
      "rtl/walker.sv",
      "rtl/verdict_output.sv",
      "rtl/dedup_top.sv",
      "tb/models/fakeram_256x128.v",
      "tb/dedup_tb_pkg.sv",
      "tb/dedup_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=duplicates",
      "+test=frames",
      "+test=rows",
      "+test=rst_rx",
      "+test=rst_core",
      "+test=rst_walk",
      "+test=hreset",
      "+test=backpressure",
      "+test=registers",
      "+test=rollover",
      "+test=test_mode"
    ]
  }
}
