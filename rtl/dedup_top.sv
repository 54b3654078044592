// Deduplication engine top

module dedup_top #(
  parameter int SLICES = 10
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         clk_rx0,
  input  logic         rst_rx0_n,
  input  logic         s0_axis_tvalid,
  output logic         s0_axis_tready,
  input  logic [255:0] s0_axis_tdata,
  input  logic [31:0]  s0_axis_tkeep,
  input  logic         s0_axis_tlast,
  input  logic [23:0]  s0_axis_tuser,

  input  logic         clk_rx1,
  input  logic         rst_rx1_n,
  input  logic         s1_axis_tvalid,
  output logic         s1_axis_tready,
  input  logic [255:0] s1_axis_tdata,
  input  logic [31:0]  s1_axis_tkeep,
  input  logic         s1_axis_tlast,
  input  logic [23:0]  s1_axis_tuser,

  input  logic         clk_rx2,
  input  logic         rst_rx2_n,
  input  logic         s2_axis_tvalid,
  output logic         s2_axis_tready,
  input  logic [255:0] s2_axis_tdata,
  input  logic [31:0]  s2_axis_tkeep,
  input  logic         s2_axis_tlast,
  input  logic [23:0]  s2_axis_tuser,

  input  logic         clk_rx3,
  input  logic         rst_rx3_n,
  input  logic         s3_axis_tvalid,
  output logic         s3_axis_tready,
  input  logic [255:0] s3_axis_tdata,
  input  logic [31:0]  s3_axis_tkeep,
  input  logic         s3_axis_tlast,
  input  logic [23:0]  s3_axis_tuser,

  input  logic         clk_rx4,
  input  logic         rst_rx4_n,
  input  logic         s4_axis_tvalid,
  output logic         s4_axis_tready,
  input  logic [255:0] s4_axis_tdata,
  input  logic [31:0]  s4_axis_tkeep,
  input  logic         s4_axis_tlast,
  input  logic [23:0]  s4_axis_tuser,

  input  logic         clk_rx5,
  input  logic         rst_rx5_n,
  input  logic         s5_axis_tvalid,
  output logic         s5_axis_tready,
  input  logic [255:0] s5_axis_tdata,
  input  logic [31:0]  s5_axis_tkeep,
  input  logic         s5_axis_tlast,
  input  logic [23:0]  s5_axis_tuser,

  input  logic         clk_rx6,
  input  logic         rst_rx6_n,
  input  logic         s6_axis_tvalid,
  output logic         s6_axis_tready,
  input  logic [255:0] s6_axis_tdata,
  input  logic [31:0]  s6_axis_tkeep,
  input  logic         s6_axis_tlast,
  input  logic [23:0]  s6_axis_tuser,

  input  logic         clk_rx7,
  input  logic         rst_rx7_n,
  input  logic         s7_axis_tvalid,
  output logic         s7_axis_tready,
  input  logic [255:0] s7_axis_tdata,
  input  logic [31:0]  s7_axis_tkeep,
  input  logic         s7_axis_tlast,
  input  logic [23:0]  s7_axis_tuser,

  output logic         m_verdict_valid,
  input  logic         m_verdict_ready,
  output logic [31:0]  m_verdict_data,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains are stitched in the layout, so their inputs have
  // no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out
);

  localparam int NORTH_SLICES = (SLICES + 1) / 2;
  localparam logic [SLICES-1:0] NORTH_MASK = SLICES'((1 << NORTH_SLICES) - 1);

  // Clocks and reset
  logic              rst_core_sync_n;
  logic              clk_ring_north;
  logic              clk_ring_south;
  logic              clk_lookup;
  logic [7:0]        clk_port;
  logic [1:0]        clk_ring;

  // Partition signals
  logic [7:0]        sig_valid;
  logic [7:0]        sig_ready;
  logic [7:0][87:0]  sig_data;
  logic [7:0]        core_wake;
  logic [7:0]        flush_req_rx;
  logic [7:0]        flush_busy_core;
  logic [7:0]        evt_packet;
  logic [7:0]        evt_stall;

  // Configuration
  logic              cfg_enable;
  logic              cfg_strip_en;
  logic              cfg_mask_en;
  logic [15:0]       cfg_slice_period;

  // Landing and arbiter
  logic [7:0]        landed;
  logic [7:0]        flushing;
  logic [7:0][87:0]  landed_data;
  logic [7:0]        grant;
  logic              granted_valid;
  logic              granted_bypass;
  logic [2:0]        granted_port;
  logic [87:0]       granted_data;

  // Pipeline
  logic [1:0]        read_lookup;
  logic [1:0][8:0]   read_index;
  logic [1:0][8:0]   write_index;
  logic [1:0][31:0]  read_tag;
  logic [1:0]        forward_match;
  logic              stage_busy;
  logic              lookup_occupied;
  logic              verdict_valid;
  logic [29:0]       verdict_data;
  logic              evt_evict;

  // Window
  logic [SLICES-1:0] slice_hit;
  logic [SLICES-1:0] slice_evict;
  logic              window_hit;
  logic              window_evict;

  // Timer, roles and walker
  logic              rollover;
  logic              walk_start;
  logic              walk_busy;
  logic              init_busy;
  logic              init_done;
  logic [7:0]        walk_row;
  logic [3:0]        current_slice;
  logic [SLICES-1:0] role_current;
  logic [SLICES-1:0] role_walk;
  logic              role_change;
  logic              walk_north;
  logic              walk_south;

  // Verdict port
  logic              verdict_queued;
  logic              port_valid;
  logic              verdict_transfer;

  // Partitions
  dedup_port u_port0 (
    .clk_rx          (clk_rx0),
    .rst_rx_n        (rst_rx0_n),
    .s_axis_tvalid   (s0_axis_tvalid),
    .s_axis_tready   (s0_axis_tready),
    .s_axis_tdata    (s0_axis_tdata),
    .s_axis_tkeep    (s0_axis_tkeep),
    .s_axis_tlast    (s0_axis_tlast),
    .s_axis_tuser    (s0_axis_tuser),
    .clk_core        (clk_port[0]),
    .rst_core_n      (rst_core_n),
    .sig_valid       (sig_valid[0]),
    .sig_ready       (sig_ready[0]),
    .sig_data        (sig_data[0]),
    .core_wake       (core_wake[0]),
    .flush_req_rx    (flush_req_rx[0]),
    .flush_busy_core (flush_busy_core[0]),
    .cfg_strip_en    (cfg_strip_en),
    .cfg_mask_en     (cfg_mask_en),
    .evt_packet      (evt_packet[0]),
    .evt_stall       (evt_stall[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in_rx      (scan_in[0]),
    .scan_in_core    (scan_in[1]),
    .scan_out_rx     (scan_out[0]),
    .scan_out_core   (scan_out[1])
  );

  dedup_port u_port1 (
    .clk_rx          (clk_rx1),
    .rst_rx_n        (rst_rx1_n),
    .s_axis_tvalid   (s1_axis_tvalid),
    .s_axis_tready   (s1_axis_tready),
    .s_axis_tdata    (s1_axis_tdata),
    .s_axis_tkeep    (s1_axis_tkeep),
    .s_axis_tlast    (s1_axis_tlast),
    .s_axis_tuser    (s1_axis_tuser),
    .clk_core        (clk_port[1]),
    .rst_core_n      (rst_core_n),
    .sig_valid       (sig_valid[1]),
    .sig_ready       (sig_ready[1]),
    .sig_data        (sig_data[1]),
    .core_wake       (core_wake[1]),
    .flush_req_rx    (flush_req_rx[1]),
    .flush_busy_core (flush_busy_core[1]),
    .cfg_strip_en    (cfg_strip_en),
    .cfg_mask_en     (cfg_mask_en),
    .evt_packet      (evt_packet[1]),
    .evt_stall       (evt_stall[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in_rx      (scan_in[2]),
    .scan_in_core    (scan_in[3]),
    .scan_out_rx     (scan_out[2]),
    .scan_out_core   (scan_out[3])
  );

  dedup_port u_port2 (
    .clk_rx          (clk_rx2),
    .rst_rx_n        (rst_rx2_n),
    .s_axis_tvalid   (s2_axis_tvalid),
    .s_axis_tready   (s2_axis_tready),
    .s_axis_tdata    (s2_axis_tdata),
    .s_axis_tkeep    (s2_axis_tkeep),
    .s_axis_tlast    (s2_axis_tlast),
    .s_axis_tuser    (s2_axis_tuser),
    .clk_core        (clk_port[2]),
    .rst_core_n      (rst_core_n),
    .sig_valid       (sig_valid[2]),
    .sig_ready       (sig_ready[2]),
    .sig_data        (sig_data[2]),
    .core_wake       (core_wake[2]),
    .flush_req_rx    (flush_req_rx[2]),
    .flush_busy_core (flush_busy_core[2]),
    .cfg_strip_en    (cfg_strip_en),
    .cfg_mask_en     (cfg_mask_en),
    .evt_packet      (evt_packet[2]),
    .evt_stall       (evt_stall[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in_rx      (scan_in[4]),
    .scan_in_core    (scan_in[5]),
    .scan_out_rx     (scan_out[4]),
    .scan_out_core   (scan_out[5])
  );

  dedup_port u_port3 (
    .clk_rx          (clk_rx3),
    .rst_rx_n        (rst_rx3_n),
    .s_axis_tvalid   (s3_axis_tvalid),
    .s_axis_tready   (s3_axis_tready),
    .s_axis_tdata    (s3_axis_tdata),
    .s_axis_tkeep    (s3_axis_tkeep),
    .s_axis_tlast    (s3_axis_tlast),
    .s_axis_tuser    (s3_axis_tuser),
    .clk_core        (clk_port[3]),
    .rst_core_n      (rst_core_n),
    .sig_valid       (sig_valid[3]),
    .sig_ready       (sig_ready[3]),
    .sig_data        (sig_data[3]),
    .core_wake       (core_wake[3]),
    .flush_req_rx    (flush_req_rx[3]),
    .flush_busy_core (flush_busy_core[3]),
    .cfg_strip_en    (cfg_strip_en),
    .cfg_mask_en     (cfg_mask_en),
    .evt_packet      (evt_packet[3]),
    .evt_stall       (evt_stall[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in_rx      (scan_in[6]),
    .scan_in_core    (scan_in[7]),
    .scan_out_rx     (scan_out[6]),
    .scan_out_core   (scan_out[7])
  );

  dedup_port u_port4 (
    .clk_rx          (clk_rx4),
    .rst_rx_n        (rst_rx4_n),
    .s_axis_tvalid   (s4_axis_tvalid),
    .s_axis_tready   (s4_axis_tready),
    .s_axis_tdata    (s4_axis_tdata),
    .s_axis_tkeep    (s4_axis_tkeep),
    .s_axis_tlast    (s4_axis_tlast),
    .s_axis_tuser    (s4_axis_tuser),
    .clk_core        (clk_port[4]),
    .rst_core_n      (rst_core_n),
    .sig_valid       (sig_valid[4]),
    .sig_ready       (sig_ready[4]),
    .sig_data        (sig_data[4]),
    .core_wake       (core_wake[4]),
    .flush_req_rx    (flush_req_rx[4]),
    .flush_busy_core (flush_busy_core[4]),
    .cfg_strip_en    (cfg_strip_en),
    .cfg_mask_en     (cfg_mask_en),
    .evt_packet      (evt_packet[4]),
    .evt_stall       (evt_stall[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in_rx      (scan_in[8]),
    .scan_in_core    (scan_in[9]),
    .scan_out_rx     (scan_out[8]),
    .scan_out_core   (scan_out[9])
  );

  dedup_port u_port5 (
    .clk_rx          (clk_rx5),
    .rst_rx_n        (rst_rx5_n),
    .s_axis_tvalid   (s5_axis_tvalid),
    .s_axis_tready   (s5_axis_tready),
    .s_axis_tdata    (s5_axis_tdata),
    .s_axis_tkeep    (s5_axis_tkeep),
    .s_axis_tlast    (s5_axis_tlast),
    .s_axis_tuser    (s5_axis_tuser),
    .clk_core        (clk_port[5]),
    .rst_core_n      (rst_core_n),
    .sig_valid       (sig_valid[5]),
    .sig_ready       (sig_ready[5]),
    .sig_data        (sig_data[5]),
    .core_wake       (core_wake[5]),
    .flush_req_rx    (flush_req_rx[5]),
    .flush_busy_core (flush_busy_core[5]),
    .cfg_strip_en    (cfg_strip_en),
    .cfg_mask_en     (cfg_mask_en),
    .evt_packet      (evt_packet[5]),
    .evt_stall       (evt_stall[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in_rx      (scan_in[10]),
    .scan_in_core    (scan_in[11]),
    .scan_out_rx     (scan_out[10]),
    .scan_out_core   (scan_out[11])
  );

  dedup_port u_port6 (
    .clk_rx          (clk_rx6),
    .rst_rx_n        (rst_rx6_n),
    .s_axis_tvalid   (s6_axis_tvalid),
    .s_axis_tready   (s6_axis_tready),
    .s_axis_tdata    (s6_axis_tdata),
    .s_axis_tkeep    (s6_axis_tkeep),
    .s_axis_tlast    (s6_axis_tlast),
    .s_axis_tuser    (s6_axis_tuser),
    .clk_core        (clk_port[6]),
    .rst_core_n      (rst_core_n),
    .sig_valid       (sig_valid[6]),
    .sig_ready       (sig_ready[6]),
    .sig_data        (sig_data[6]),
    .core_wake       (core_wake[6]),
    .flush_req_rx    (flush_req_rx[6]),
    .flush_busy_core (flush_busy_core[6]),
    .cfg_strip_en    (cfg_strip_en),
    .cfg_mask_en     (cfg_mask_en),
    .evt_packet      (evt_packet[6]),
    .evt_stall       (evt_stall[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in_rx      (scan_in[12]),
    .scan_in_core    (scan_in[13]),
    .scan_out_rx     (scan_out[12]),
    .scan_out_core   (scan_out[13])
  );

  dedup_port u_port7 (
    .clk_rx          (clk_rx7),
    .rst_rx_n        (rst_rx7_n),
    .s_axis_tvalid   (s7_axis_tvalid),
    .s_axis_tready   (s7_axis_tready),
    .s_axis_tdata    (s7_axis_tdata),
    .s_axis_tkeep    (s7_axis_tkeep),
    .s_axis_tlast    (s7_axis_tlast),
    .s_axis_tuser    (s7_axis_tuser),
    .clk_core        (clk_port[7]),
    .rst_core_n      (rst_core_n),
    .sig_valid       (sig_valid[7]),
    .sig_ready       (sig_ready[7]),
    .sig_data        (sig_data[7]),
    .core_wake       (core_wake[7]),
    .flush_req_rx    (flush_req_rx[7]),
    .flush_busy_core (flush_busy_core[7]),
    .cfg_strip_en    (cfg_strip_en),
    .cfg_mask_en     (cfg_mask_en),
    .evt_packet      (evt_packet[7]),
    .evt_stall       (evt_stall[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in_rx      (scan_in[14]),
    .scan_in_core    (scan_in[15]),
    .scan_out_rx     (scan_out[14]),
    .scan_out_core   (scan_out[15])
  );

  // Top chains, stitched in the layout
  assign scan_out[20:16] = '0;

  clock_hub u_hub (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .core_wake       (core_wake),
    .flush_req_rx    (flush_req_rx),
    .flush_busy_core (flush_busy_core),
    .sig_valid       (sig_valid),
    .sig_ready       (sig_ready),
    .landed          (landed != '0),
    .stage_busy      (stage_busy),
    .verdict_queued  (verdict_queued),
    .port_valid      (port_valid),
    .lookup_occupied (lookup_occupied),
    .walk_north      (walk_north),
    .walk_south      (walk_south),
    .rst_core_sync_n (rst_core_sync_n),
    .clk_ring_north  (clk_ring_north),
    .clk_ring_south  (clk_ring_south),
    .clk_lookup      (clk_lookup),
    .clk_port        (clk_port)
  );

  assign clk_ring = {clk_ring_south, clk_ring_north};

  // Register block
  dedup_regs #(
    .SLICES (SLICES)
  ) u_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hrdata               (hrdata),
    .hresp                (hresp),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .rst_core_sync_n      (rst_core_sync_n),
    .test_mode            (test_mode),
    .cfg_enable           (cfg_enable),
    .cfg_strip_en         (cfg_strip_en),
    .cfg_mask_en          (cfg_mask_en),
    .cfg_slice_period     (cfg_slice_period),
    .status_init_busy     (init_busy),
    .status_current_slice (current_slice),
    .evt_verdict          (verdict_transfer),
    .evt_drop             (verdict_transfer && m_verdict_data[27]),
    .evt_evict            (evt_evict),
    .evt_rollover         (rollover),
    .port_evt_packet      (evt_packet),
    .port_evt_stall       (evt_stall)
  );

  // Landing registers and arbiter
  landing_registers u_landing (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .sig_valid       (sig_valid),
    .sig_data        (sig_data),
    .flush_busy_core (flush_busy_core),
    .grant           (grant),
    .sig_ready       (sig_ready),
    .landed          (landed),
    .flushing        (flushing),
    .landed_data     (landed_data)
  );

  lookup_arbiter u_arbiter (
    .clk              (clk_lookup),
    .rst_n            (rst_core_sync_n),
    .landed           (landed),
    .landed_data      (landed_data),
    .flushing         (flushing),
    .init_busy        (init_busy),
    .cfg_enable       (cfg_enable),
    .verdict_transfer (verdict_transfer),
    .grant            (grant),
    .granted_valid    (granted_valid),
    .granted_bypass   (granted_bypass),
    .granted_port     (granted_port),
    .granted_data     (granted_data)
  );

  // Lookup pipeline
  lookup_pipeline u_pipeline (
    .clk             (clk_lookup),
    .rst_n           (rst_core_sync_n),
    .granted_valid   (granted_valid),
    .granted_bypass  (granted_bypass),
    .granted_port    (granted_port),
    .granted_data    (granted_data),
    .window_hit      (window_hit),
    .window_evict    (window_evict),
    .read_lookup     (read_lookup),
    .read_index      (read_index),
    .write_index     (write_index),
    .read_tag        (read_tag),
    .forward_match   (forward_match),
    .stage_busy      (stage_busy),
    .lookup_occupied (lookup_occupied),
    .verdict_valid   (verdict_valid),
    .verdict_data    (verdict_data),
    .evt_evict       (evt_evict)
  );

  // Window slices, north half first
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int HALF = (slice < NORTH_SLICES) ? 0 : 1;

    window_slice u_slice (
      .clk           (clk_ring[HALF]),
      .rst_n         (rst_core_sync_n),
      .role_current  (role_current[slice]),
      .role_walk     (role_walk[slice]),
      .walk_write    (walk_busy),
      .walk_row      (walk_row),
      .read_lookup   (read_lookup[HALF]),
      .read_index    (read_index[HALF]),
      .write_index   (write_index[HALF]),
      .read_tag      (read_tag[HALF]),
      .forward_match (forward_match[HALF]),
      .window_hit    (window_hit),
      .hit           (slice_hit[slice]),
      .evict         (slice_evict[slice])
    );
  end

  // Hit OR into the banks' write enables and the verdict
  assign window_hit   = slice_hit != '0;
  assign window_evict = slice_evict != '0;

  // Slice timer, roles and walker
  slice_timer u_timer (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .cfg_slice_period (cfg_slice_period),
    .walker_idle      (!walk_busy),
    .rollover         (rollover)
  );

  slice_roles #(
    .SLICES (SLICES)
  ) u_roles (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .rollover      (rollover),
    .init_done     (init_done),
    .current_slice (current_slice),
    .role_current  (role_current),
    .role_walk     (role_walk),
    .walk_start    (walk_start)
  );

  walker u_walker (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .walk_start (walk_start),
    .busy       (walk_busy),
    .init_busy  (init_busy),
    .init_done  (init_done),
    .row        (walk_row)
  );

  // Open a ring half for a role change and for a walk in that half
  assign role_change = rollover || init_done || walk_start;
  assign walk_north  = role_change || (walk_busy && (role_walk & NORTH_MASK) != '0);
  assign walk_south  = role_change || (walk_busy && (role_walk & ~NORTH_MASK) != '0);

  // Verdict port
  verdict_output u_output (
    .clk             (clk_lookup),
    .rst_n           (rst_core_sync_n),
    .verdict_valid   (verdict_valid),
    .verdict_data    (verdict_data),
    .m_verdict_ready (m_verdict_ready),
    .m_verdict_valid (m_verdict_valid),
    .m_verdict_data  (m_verdict_data),
    .queued          (verdict_queued),
    .port_valid      (port_valid),
    .transfer        (verdict_transfer)
  );

  // Check that an entry landed into an idle engine has its verdict valid
  // seven cycles later, so that it leaves at the eighth edge. The reset
  // samples keep a reset in between from failing the check.
  assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    $past(rst_core_sync_n, 4) && $past(rst_core_sync_n, 8)
      && $past((sig_valid & ~landed & ~sig_ready & ~flushing & ~flush_busy_core) != '0 && landed == '0
               && !stage_busy && !verdict_queued && !m_verdict_valid && !init_busy, 8)
    |-> m_verdict_valid);

endmodule
