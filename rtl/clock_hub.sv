// Core clock hub

module clock_hub (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       test_mode,

  // Port core side terms
  input  logic [7:0] core_wake,
  input  logic [7:0] flush_req_rx,
  input  logic [7:0] flush_busy_core,
  input  logic [7:0] sig_valid,
  input  logic [7:0] sig_ready,

  // Lookup terms
  input  logic       landed,
  input  logic       stage_busy,
  input  logic       verdict_queued,
  input  logic       port_valid,

  // Ring half terms
  input  logic       lookup_occupied,
  input  logic       walk_north,
  input  logic       walk_south,

  output logic       rst_core_sync_n,
  output logic       clk_ring_north,
  output logic       clk_ring_south,
  output logic       clk_lookup,
  output logic [7:0] clk_port
);

  logic [7:0] wake_sync;
  logic [7:0] flush_sync;
  logic       reset_tail;
  logic       ring_north_enable;
  logic       ring_south_enable;
  logic       lookup_enable;
  logic [7:0] port_enable;

  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  sync_2ff #(
    .WIDTH (8)
  ) u_wake_sync (
    .clk (clk_core),
    .d   (core_wake),
    .q   (wake_sync)
  );

  sync_2ff #(
    .WIDTH (8)
  ) u_flush_sync (
    .clk (clk_core),
    .d   (flush_req_rx),
    .q   (flush_sync)
  );

  // Hold the gates open one cycle past the reset release. A partition's own
  // reset synchronizer can release one edge after this one, and it must then
  // still see a clock edge.
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      reset_tail <= 1'b1;
    end else begin
      reset_tail <= 1'b0;
    end
  end

  // Register each enable one edge ahead of the edge its region needs
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      ring_north_enable <= 1'b1;
      ring_south_enable <= 1'b1;
      lookup_enable     <= 1'b1;
      port_enable       <= '1;
    end else begin
      ring_north_enable <= lookup_occupied || walk_north || reset_tail;
      ring_south_enable <= lookup_occupied || walk_south || reset_tail;
      lookup_enable     <= landed || (|sig_valid) || stage_busy || verdict_queued || port_valid || reset_tail;
      port_enable       <= wake_sync | flush_sync | flush_busy_core | sig_valid | sig_ready | {8{reset_tail}};
    end
  end

  // Regional gates
  clock_gate u_gate_ring_north (
    .clk         (clk_core),
    .enable      (ring_north_enable),
    .test_enable (test_mode),
    .gclk        (clk_ring_north)
  );

  clock_gate u_gate_ring_south (
    .clk         (clk_core),
    .enable      (ring_south_enable),
    .test_enable (test_mode),
    .gclk        (clk_ring_south)
  );

  clock_gate u_gate_lookup (
    .clk         (clk_core),
    .enable      (lookup_enable),
    .test_enable (test_mode),
    .gclk        (clk_lookup)
  );

  for (genvar port = 0; port < 8; port++) begin : g_port
    clock_gate u_gate_port (
      .clk         (clk_core),
      .enable      (port_enable[port]),
      .test_enable (test_mode),
      .gclk        (clk_port[port])
    );
  end

endmodule
