{
  "top": "dedup_port",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/port_crc_fold.sv",
    "build/eco/src/rtl/port_crc.sv",
    "build/eco/src/rtl/port_input.sv",
    "build/eco/src/rtl/port_strip.sv",
    "build/eco/src/rtl/port_mask.sv",
    "build/eco/src/rtl/port_length.sv",
    "build/eco/src/rtl/port_sig_fifo.sv",
    "build/eco/src/rtl/port_core_side.sv",
    "build/eco/src/rtl/dedup_port.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/dedup_model.py",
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
      "build/eco/src/rtl/sram_bank.sv",
      "build/eco/src/rtl/event_counter.sv",
      "build/eco/src/rtl/reg_file.sv",
      "build/eco/src/rtl/reg_bridge_core.sv",
      "build/eco/src/rtl/reg_bridge_hclk.sv",
      "build/eco/src/rtl/ahb_slave.sv",
      "build/eco/src/rtl/dedup_regs.sv",
      "build/eco/src/rtl/clock_hub.sv",
      "build/eco/src/rtl/landing_registers.sv",
      "build/eco/src/rtl/lookup_arbiter.sv",
      "build/eco/src/rtl/lookup_pipeline.sv",
      "build/eco/src/rtl/window_slice.sv",
      "build/eco/src/rtl/slice_timer.sv",
      "build/eco/src/rtl/slice_roles.sv",
      "build/eco/src/rtl/walker.sv",
      "build/eco/src/rtl/verdict_output.sv",
      "build/eco/src/rtl/dedup_top.sv",
      "build/eco/src/tb/models/fakeram_256x128.v",
      "build/eco/src/tb/dedup_tb_pkg.sv",
      "build/eco/src/tb/dedup_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
      "CASE_DIR": "\"build/eco/src/tests/cases\""
    }
  }
}
