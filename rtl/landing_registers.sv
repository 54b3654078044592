// Signature landing registers

module landing_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       sig_valid,
  input  logic [7:0][87:0] sig_data,
  input  logic [7:0]       flush_busy_core,
  input  logic [7:0]       grant,
  output logic [7:0]       sig_ready,
  output logic [7:0]       landed,
  output logic [7:0]       flushing,
  output logic [7:0][87:0] landed_data
);

  logic [7:0] take;

  // Skip the sample taken while sig_ready is high, because the partition
  // still shows the granted entry until the edge after it sees sig_ready
  assign take = sig_valid & ~landed & ~sig_ready & ~flushing;

  // Land, clear on grant, discard while the port flushes. The flush level is
  // registered here first, so that no partition output reaches the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing  <= '0;
      landed    <= '0;
      sig_ready <= '0;
    end else begin
      flushing  <= flush_busy_core;
      landed    <= (landed | take) & ~grant & ~flushing;
      sig_ready <= grant;
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (take[port]) begin
        landed_data[port] <= sig_data[port];
      end
    end

    // Check that only a landed entry is granted, and that the entry the
    // partition still shows after its grant is not landed again
    assert property (@(posedge clk) disable iff (!rst_n)
      grant[port] |-> landed[port] && !flushing[port]);

    assert property (@(posedge clk) disable iff (!rst_n)
      grant[port] |=> !landed[port]);

    assert property (@(posedge clk) disable iff (!rst_n)
      $past(grant[port], 2) |-> !landed[port]);
  end

endmodule
