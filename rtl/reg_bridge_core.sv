// Register bridge, core half

module reg_bridge_core (
  input  logic        clk_core,
  input  logic        rst_core_sync_n,
  input  logic        hresetn,
  input  logic        request,
  input  logic [31:0] read_data,
  output logic        access,
  output logic        acknowledge,
  output logic [31:0] held_read_data
);

  logic request_sync;
  logic hresetn_core;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_hresetn_sync (
    .clk (clk_core),
    .d   (hresetn),
    .q   (hresetn_core)
  );

  assign access = request_sync && !acknowledge;

  // Hold the acknowledge high through either reset and until the request
  // is seen low. A request left over from before a reset is then never
  // performed, and the hclk half starts nothing until this half is out of
  // reset.
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n || !hresetn_core) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end
  end

  // Hold the read data for the hclk half
  always_ff @(posedge clk_core) begin
    if (access) begin
      held_read_data <= read_data;
    end
  end

endmodule
