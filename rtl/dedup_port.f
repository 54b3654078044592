rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/port_crc_fold.sv
rtl/port_crc.sv
rtl/port_input.sv
rtl/port_strip.sv
rtl/port_mask.sv
rtl/port_length.sv
rtl/port_sig_fifo.sv
rtl/port_core_side.sv
rtl/dedup_port.sv
