{
  "top": "dedup_port",
  "files": [
    "build/fix/src/rtl/clock_gate.sv",
    "build/fix/src/rtl/sync_2ff.sv",
    "build/fix/src/rtl/reset_sync.sv",
    "build/fix/src/rtl/port_crc_fold.sv",
    "build/fix/src/rtl/port_crc.sv",
    "build/fix/src/rtl/port_input.sv",
    "build/fix/src/rtl/port_strip.sv",
    "build/fix/src/rtl/port_mask.sv",
    "build/fix/src/rtl/port_length.sv",
    "build/fix/src/rtl/port_sig_fifo.sv",
    "build/fix/src/rtl/port_core_side.sv",
    "build/fix/src/rtl/dedup_port.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "build/fix/src/model/dedup_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/dedup_port/config.mk",
    "sdc": [
      "constraints/dedup_port.sdc",
      "constraints/dedup_port_fix.sdc"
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
      "build/fix/src/rtl/sram_bank.sv",
      "build/fix/src/rtl/event_counter.sv",
      "build/fix/src/rtl/reg_file.sv",
      "build/fix/src/rtl/reg_bridge_core.sv",
      "build/fix/src/rtl/reg_bridge_hclk.sv",
      "build/fix/src/rtl/ahb_slave.sv",
      "build/fix/src/rtl/dedup_regs.sv",
      "build/fix/src/rtl/clock_hub.sv",
      "build/fix/src/rtl/landing_registers.sv",
      "build/fix/src/rtl/lookup_arbiter.sv",
      "build/fix/src/rtl/lookup_pipeline.sv",
      "build/fix/src/rtl/window_slice.sv",
      "build/fix/src/rtl/slice_timer.sv",
      "build/fix/src/rtl/slice_roles.sv",
      "build/fix/src/rtl/walker.sv",
      "build/fix/src/rtl/verdict_output.sv",
      "build/fix/src/rtl/dedup_top.sv",
      "build/fix/src/tb/models/fakeram_256x128.v",
      "build/fix/src/tb/dedup_tb_pkg.sv",
      "build/fix/src/tb/dedup_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fix/src/tests/cases"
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
    ],
    "defines": {
      "CASE_DIR": "\"build/fix/src/tests/cases\""
    }
  }
}
