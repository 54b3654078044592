// Register bridge, hclk half

module reg_bridge_hclk (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        access_wait,
  input  logic [31:0] hwdata,
  input  logic        acknowledge,
  output logic        core_up,
  output logic        request,
  output logic [31:0] write_data,
  output logic        done
);

  logic       acknowledge_sync;
  logic [1:0] settle_q;
  logic       launch;

  reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_up)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign done   = request && acknowledge_sync;
  assign launch = access_wait && settle_q[1] && !request && !acknowledge_sync;

  // Start no request in the two cycles after hresetn, because the
  // acknowledge seen then may have been sampled before the core half
  // learned of the reset. From then on it stays high until the core half
  // is out of reset and has seen the request low. A core reset needs no
  // such wait, since this half leaves it two edges after the pin.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request  <= 1'b0;
      settle_q <= 2'b00;
    end else if (!core_up) begin
      request  <= 1'b0;
      settle_q <= 2'b11;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      if (done) begin
        request <= 1'b0;
      end else if (launch) begin
        request <= 1'b1;
      end
    end
  end

  // Hold the write data while the request is up
  always_ff @(posedge hclk) begin
    if (launch) begin
      write_data <= hwdata;
    end
  end

endmodule
