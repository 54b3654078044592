{
  "top": "dedup_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/port_crc_fold.sv",
    "rtl/port_crc.sv",
    "rtl/port_input.sv",
    "rtl/port_strip.sv",
    "rtl/port_mask.sv",
    "rtl/port_length.sv",
    "rtl/port_sig_fifo.sv",
    "rtl/port_core_side.sv",
    "rtl/dedup_port.sv",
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
    "rtl/dedup_top.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/dedup_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/dedup_top/config.mk",
    "sdc": [
      "constraints/dedup_top.sdc"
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
      "port": "clk_rx0",
      "period_ns": 3.199,
      "target_ns": 3.199
    },
    {
      "port": "clk_rx1",
      "period_ns": 3.199,
      "target_ns": 3.199
    },
    {
      "port": "clk_rx2",
      "period_ns": 3.199,
      "target_ns": 3.199
    },
    {
      "port": "clk_rx3",
      "period_ns": 3.199,
      "target_ns": 3.199
    },
    {
      "port": "clk_rx4",
      "period_ns": 3.199,
      "target_ns": 3.199
    },
    {
      "port": "clk_rx5",
      "period_ns": 3.199,
      "target_ns": 3.199
    },
    {
      "port": "clk_rx6",
      "period_ns": 3.199,
      "target_ns": 3.199
    },
    {
      "port": "clk_rx7",
      "period_ns": 3.199,
      "target_ns": 3.199
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx7_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "macros": [
    "fakeram_256x128",
    "dedup_port"
  ],
  "bench": {
    "top": "dedup_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/dedup_tb_pkg.sv",
      "tb/dedup_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
