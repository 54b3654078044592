// Dedup port partition

module dedup_port (
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [23:0]  s_axis_tuser,
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         sig_valid,
  input  logic         sig_ready,
  output logic [87:0]  sig_data,
  output logic         core_wake,
  output logic         flush_req_rx,
  output logic         flush_busy_core,
  input  logic         cfg_strip_en,
  input  logic         cfg_mask_en,
  output logic         evt_packet,
  output logic         evt_stall,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan enable and scan inputs are used only once the chains are stitched
  input  logic         scan_en,
  input  logic         scan_in_rx,
  input  logic         scan_in_core,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_out_rx,
  output logic         scan_out_core
);

  logic         rx_rst_n;
  logic         rx_gclk;
  logic         rx_gate_enable;
  logic         core_rst_n;
  logic         core_flush_req;
  logic         core_flush_req_rx;
  logic         core_flush_ack;
  logic         rx_flush_ack;
  logic         rx_flush_start;
  logic         rx_flushing;
  logic [4:0]   write_pointer_gray;
  logic [4:0]   read_pointer_gray;
  logic [3:0]   read_address;
  logic [87:0]  read_data;

  logic         in_valid;
  logic [255:0] in_data;
  logic [5:0]   in_count;
  logic [2:0]   in_upper;
  logic [3:0]   in_index;
  logic         in_last;
  logic [23:0]  in_tag;
  logic [255:0] strip_data;
  logic [1:0]   strip_vlan;
  logic [15:0]  strip_type;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic         beat_hash;
  logic         beat_spill;
  logic [1:0]   beat_vlan;
  logic [5:0]   beat_count;
  logic [2:0]   beat_upper;
  logic         done_drop;
  logic [23:0]  beat_tag;
  logic [255:0] beat_data;
  logic         done_valid;
  logic [1:0]   done_vlan;
  logic [63:0]  done_spill;
  logic [23:0]  done_tag;
  logic [15:0]  length;
  logic [31:0]  crc_a;
  logic [31:0]  crc_b;
  logic [1:0]   in_flight;
  logic         rx_busy;

  // Synchronize on the ungated rx branch
  reset_sync u_rx_reset (
    .clk       (clk_rx),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n)
  );

  sync_2ff u_sync_core_flush_req (
    .clk (clk_rx),
    .d   (core_flush_req),
    .q   (core_flush_req_rx)
  );

  // Gate clk_rx. Every term comes from the rx domain or the pin, and the
  // latch in the gate cell samples the OR without an enable flop.
  assign rx_busy = in_valid || beat_valid || done_valid || !s_axis_tready;

  assign rx_gate_enable = s_axis_tvalid
                       || rx_busy
                       || core_wake
                       || core_flush_req_rx
                       || rx_flushing
                       || !rx_rst_n;

  clock_gate u_rx_gate (
    .clk         (clk_rx),
    .enable      (rx_gate_enable),
    .test_enable (test_mode),
    .gclk        (rx_gclk)
  );

  // Register the input
  port_input u_input (
    .clk           (rx_gclk),
    .rst_n         (rx_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .flush_start   (rx_flush_start),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_count      (in_count),
    .in_upper      (in_upper),
    .in_index      (in_index),
    .in_last       (in_last),
    .in_tag        (in_tag),
    .evt_packet    (evt_packet),
    .evt_stall     (evt_stall)
  );

  // Strip the tags and mask the fields
  port_strip u_strip (
    .clk          (rx_gclk),
    .cfg_strip_en (cfg_strip_en),
    .in_valid     (in_valid),
    .in_first     (in_index == 4'd0),
    .in_data      (in_data),
    .strip_data   (strip_data),
    .strip_vlan   (strip_vlan),
    .strip_type   (strip_type)
  );

  port_mask u_mask (
    .clk         (rx_gclk),
    .rst_n       (rx_rst_n),
    .flush_start (rx_flush_start),
    .cfg_mask_en (cfg_mask_en),
    .in_valid    (in_valid),
    .in_index    (in_index),
    .in_last     (in_last),
    .in_count    (in_count),
    .in_upper    (in_upper),
    .in_tag      (in_tag),
    .strip_data  (strip_data),
    .strip_vlan  (strip_vlan),
    .strip_type  (strip_type),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_hash   (beat_hash),
    .beat_spill  (beat_spill),
    .beat_vlan   (beat_vlan),
    .beat_count  (beat_count),
    .beat_upper  (beat_upper),
    .beat_tag    (beat_tag),
    .beat_data   (beat_data)
  );

  // Hash the packet
  port_length u_length (
    .clk         (rx_gclk),
    .rst_n       (rx_rst_n),
    .flush_start (rx_flush_start),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_spill  (beat_spill),
    .beat_vlan   (beat_vlan),
    .beat_hash   (beat_hash),
    .beat_count  (beat_count),
    .beat_upper  (beat_upper),
    .beat_tag    (beat_tag),
    .beat_head   (beat_data[63:0]),
    .done_valid  (done_valid),
    .done_vlan   (done_vlan),
    .done_drop   (done_drop),
    .done_spill  (done_spill),
    .done_tag    (done_tag),
    .length      (length)
  );

  port_crc #(
    .POLY (32'hEDB88320)
  ) u_crc_a (
    .clk        (rx_gclk),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_hash  (beat_hash),
    .beat_vlan  (beat_vlan),
    .beat_data  (beat_data),
    .done_vlan  (done_vlan),
    .done_drop  (done_drop),
    .done_spill (done_spill),
    .length     (length),
    .crc        (crc_a)
  );

  port_crc #(
    .POLY (32'h82F63B78)
  ) u_crc_b (
    .clk        (rx_gclk),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_hash  (beat_hash),
    .beat_vlan  (beat_vlan),
    .beat_data  (beat_data),
    .done_vlan  (done_vlan),
    .done_drop  (done_drop),
    .done_spill (done_spill),
    .length     (length),
    .crc        (crc_b)
  );

  // Count the signatures accepted but not yet written
  assign in_flight = {1'b0, in_valid && in_last}
                   + {1'b0, beat_valid && beat_last}
                   + {1'b0, done_valid};

  // Queue the signature
  port_sig_fifo u_fifo (
    .clk                (rx_gclk),
    .rst_n              (rx_rst_n),
    .push               (done_valid),
    .push_data          ({done_tag, crc_a, crc_b}),
    .in_flight          (in_flight),
    .core_flush_req     (core_flush_req_rx),
    .core_flush_ack     (core_flush_ack),
    .read_pointer_gray  (read_pointer_gray),
    .read_address       (read_address),
    .read_data          (read_data),
    .write_pointer_gray (write_pointer_gray),
    .flush_req          (flush_req_rx),
    .flush_ack          (rx_flush_ack),
    .flush_start        (rx_flush_start),
    .flushing           (rx_flushing),
    .s_axis_tready      (s_axis_tready),
    .core_wake          (core_wake)
  );

  // Present the signatures on the core side
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  port_core_side u_core_side (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .write_pointer_gray (write_pointer_gray),
    .rx_flush_req       (flush_req_rx),
    .rx_flush_ack       (rx_flush_ack),
    .read_data          (read_data),
    .sig_ready          (sig_ready),
    .read_address       (read_address),
    .read_pointer_gray  (read_pointer_gray),
    .flush_req          (core_flush_req),
    .flush_ack          (core_flush_ack),
    .flush_busy         (flush_busy_core),
    .sig_valid          (sig_valid),
    .sig_data           (sig_data)
  );

  // Scan outputs are driven once the chains are stitched
  assign scan_out_rx   = 1'b0;
  assign scan_out_core = 1'b0;

endmodule
