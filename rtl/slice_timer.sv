// Slice timer

module slice_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cfg_slice_period,
  input  logic        walker_idle,
  output logic        rollover
);

  logic [15:0] count;
  logic        second_cycle;
  logic        reached;
  logic        start;

  // Roll over on the first cycle of a slot once the period has passed,
  // so an odd period rounds up to a whole slot
  assign reached = count >= cfg_slice_period;
  assign start   = reached && !second_cycle && walker_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= 16'd1;
      second_cycle <= 1'b0;
      rollover     <= 1'b0;
    end else begin
      second_cycle <= !second_cycle;
      rollover     <= start;
      if (start) begin
        count <= 16'd1;
      end else if (!reached) begin
        count <= count + 16'd1;
      end
    end
  end

endmodule
