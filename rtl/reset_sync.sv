// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_q;
  logic release_q;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q   <= 1'b0;
      release_q <= 1'b0;
    end else begin
      stage_q   <= 1'b1;
      release_q <= stage_q;
    end
  end

  // Bypass in test mode so scan shift controls the reset from the pin
  assign rst_out_n = test_mode ? rst_in_n : release_q;

endmodule
