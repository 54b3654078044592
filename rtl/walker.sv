// Window walker

module walker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       walk_start,
  output logic       busy,
  output logic       init_busy,
  output logic       init_done,
  output logic [7:0] row
);

  // Clear every bank after a reset, then the retiring slice after each
  // rollover, one row a cycle. The row wraps to 0 at the end of a walk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b1;
      init_busy <= 1'b1;
      init_done <= 1'b0;
      row       <= '0;
    end else begin
      init_done <= init_busy && row == 8'd255;
      if (busy) begin
        row <= row + 8'd1;
        if (row == 8'd255) begin
          busy      <= 1'b0;
          init_busy <= 1'b0;
        end
      end else if (walk_start) begin
        busy <= 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) walk_start |-> !busy && row == '0);

endmodule
