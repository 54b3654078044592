// Packet CRC unit

module port_crc #(
  parameter logic [31:0] POLY = 32'hEDB88320
) (
  input  logic         clk,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_hash,
  input  logic [1:0]   beat_vlan,
  input  logic [255:0] beat_data,
  input  logic [1:0]   done_vlan,
  input  logic         done_drop,
  input  logic [63:0]  done_spill,
  input  logic [15:0]  length,
  output logic [31:0]  crc
);

  // Step the register back over zero bits, the inverse of a zero-input fold
  function automatic logic [31:0] unwind(input logic [31:0] value, input int bits);
    logic [31:0] state;
    logic        carry;
    state = value;
    for (int i = 0; i < bits; i++) begin
      carry = state[31];
      state = {state[30:0] ^ (carry ? POLY[30:0] : 31'd0), carry};
    end
    return state;
  endfunction

  // A first beat from the strip unit starts with 4 or 8 zero lanes. Seeding
  // the register with the preset unwound over those lanes makes them vanish
  // from the hash.
  localparam logic [31:0] SEED_NONE = 32'hFFFF_FFFF;
  localparam logic [31:0] SEED_ONE  = unwind(SEED_NONE, 32);
  localparam logic [31:0] SEED_TWO  = unwind(SEED_NONE, 64);

  logic [31:0] seed;
  logic [31:0] fold_in;
  logic [31:0] beat_fold;
  logic [31:0] state_next;
  logic [31:0] state_q;
  logic [31:0] done_q;

  // Select the seed
  always_comb begin
    case (beat_vlan)
      2'd1:    seed = SEED_ONE;
      2'd2:    seed = SEED_TWO;
      default: seed = SEED_NONE;
    endcase
  end

  // Fold one beat
  assign fold_in = beat_first ? seed : state_q;

  port_crc_fold #(
    .POLY  (POLY),
    .WIDTH (256)
  ) u_beat_fold (
    .state      (fold_in),
    .data       (beat_data),
    .next_state (beat_fold)
  );

  assign state_next = beat_hash ? beat_fold : state_q;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      done_q <= state_next;
    end
  end

  // Fold the spilled bytes and the length
  logic [31:0] tail_none;
  logic [31:0] tail_one;
  logic [31:0] tail_two;
  logic [15:0] length_bytes;

  assign length_bytes = {length[7:0], length[15:8]};

  port_crc_fold #(
    .POLY  (POLY),
    .WIDTH (16)
  ) u_tail_none (
    .state      (done_q),
    .data       (length_bytes),
    .next_state (tail_none)
  );

  port_crc_fold #(
    .POLY  (POLY),
    .WIDTH (48)
  ) u_tail_one (
    .state      (done_q),
    .data       ({length_bytes, done_spill[31:0]}),
    .next_state (tail_one)
  );

  port_crc_fold #(
    .POLY  (POLY),
    .WIDTH (80)
  ) u_tail_two (
    .state      (done_q),
    .data       ({length_bytes, done_spill}),
    .next_state (tail_two)
  );

  // Drop a last beat that the strip left empty. Its stripped bytes are
  // all zero, so unwinding them takes the register back to the beat before.
  // The unwind is linear, so it is built as a fixed XOR matrix: a column of
  // the matrix is the unwind of one register bit.
  function automatic logic [1023:0] unwind_columns(input int bits);
    logic [1023:0] columns;
    for (int column = 0; column < 32; column++) begin
      columns[32*column +: 32] = unwind(32'd1 << column, bits);
    end
    return columns;
  endfunction

  localparam logic [1023:0] UNWIND_NONE = unwind_columns(256);
  localparam logic [1023:0] UNWIND_ONE  = unwind_columns(224);
  localparam logic [1023:0] UNWIND_TWO  = unwind_columns(192);

  logic [1023:0] unwind_matrix;
  logic [31:0]   dropped_state;
  logic [31:0]   tail_dropped;

  always_comb begin
    case (done_vlan)
      2'd1:    unwind_matrix = UNWIND_ONE;
      2'd2:    unwind_matrix = UNWIND_TWO;
      default: unwind_matrix = UNWIND_NONE;
    endcase
  end

  always_comb begin
    dropped_state = '0;
    for (int column = 0; column < 32; column++) begin
      if (done_q[column]) begin
        dropped_state = dropped_state ^ unwind_matrix[32*column +: 32];
      end
    end
  end

  port_crc_fold #(
    .POLY  (POLY),
    .WIDTH (16)
  ) u_tail_dropped (
    .state      (dropped_state),
    .data       (length_bytes),
    .next_state (tail_dropped)
  );

  // Invert the result
  always_comb begin
    if (done_drop) begin
      crc = ~tail_dropped;
    end else begin
      case (done_vlan)
        2'd1:    crc = ~tail_one;
        2'd2:    crc = ~tail_two;
        default: crc = ~tail_none;
      endcase
    end
  end

endmodule
