rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_bank.sv
rtl/port_crc_fold.sv
rtl/port_crc.sv
rtl/port_input.sv
rtl/port_strip.sv
rtl/port_mask.sv
rtl/port_length.sv
rtl/port_sig_fifo.sv
rtl/port_core_side.sv
rtl/dedup_port.sv
rtl/event_counter.sv
rtl/reg_file.sv
rtl/reg_bridge_core.sv
rtl/reg_bridge_hclk.sv
rtl/ahb_slave.sv
rtl/dedup_regs.sv
rtl/clock_hub.sv
rtl/landing_registers.sv
rtl/lookup_arbiter.sv
rtl/lookup_pipeline.sv
rtl/window_slice.sv
rtl/slice_timer.sv
rtl/slice_roles.sv
rtl/walker.sv
rtl/verdict_output.sv
rtl/dedup_top.sv
