// Slice roles

module slice_roles #(
  parameter int SLICES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rollover,
  input  logic              init_done,
  output logic [3:0]        current_slice,
  output logic [SLICES-1:0] role_current,
  output logic [SLICES-1:0] role_walk,
  output logic              walk_start
);

  localparam logic [3:0] LAST_SLICE = 4'(SLICES - 1);

  // Decode the roles here one cycle before the banks take them. The walker
  // owns every bank until the clearing walk after a reset has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_slice <= '0;
      role_current  <= '0;
      role_walk     <= '1;
      walk_start    <= 1'b0;
    end else begin
      walk_start <= rollover;
      if (init_done) begin
        role_current <= SLICES'(1);
        role_walk    <= SLICES'(2);
      end else if (rollover) begin
        current_slice <= (current_slice == LAST_SLICE) ? '0 : current_slice + 4'd1;
        role_current  <= role_walk;
        role_walk     <= {role_walk[SLICES-2:0], role_walk[SLICES-1]};
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(rollover && role_walk == '1));

endmodule
