rtl/event_counter.sv
rtl/reg_file.sv
rtl/reg_bridge_core.sv
rtl/reg_bridge_hclk.sv
rtl/ahb_slave.sv
rtl/dedup_regs.sv
