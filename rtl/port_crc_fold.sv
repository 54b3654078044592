// CRC fold network

module port_crc_fold #(
  parameter logic [31:0] POLY  = 32'hEDB88320,
  parameter int          WIDTH = 256
) (
  input  logic [31:0]      state,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      next_state
);

  typedef logic [31:0][WIDTH+31:0] matrix_t;

  // Run the bit-serial CRC on input masks instead of values. Row j of the
  // result lists the bits of {data, state} whose XOR gives next_state[j].
  function automatic matrix_t fold_matrix();
    matrix_t           rows;
    logic [WIDTH+31:0] feedback;
    for (int j = 0; j < 32; j++) begin
      rows[j] = '0;
      rows[j][j] = 1'b1;
    end
    for (int i = 0; i < WIDTH; i++) begin
      feedback = rows[0];
      feedback[32+i] = ~feedback[32+i];
      for (int j = 0; j < 31; j++) begin
        rows[j] = POLY[j] ? (rows[j+1] ^ feedback) : rows[j+1];
      end
      rows[31] = POLY[31] ? feedback : '0;
    end
    return rows;
  endfunction

  localparam matrix_t MATRIX = fold_matrix();

  logic [WIDTH+31:0] inputs;

  assign inputs = {data, state};

  // Reduce each row to one XOR tree
  for (genvar j = 0; j < 32; j++) begin : g_row
    assign next_state[j] = ^(inputs & MATRIX[j]);
  end

endmodule
