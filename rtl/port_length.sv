// Packet length and spill bytes

module port_length (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush_start,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        beat_spill,
  input  logic [1:0]  beat_vlan,
  input  logic        beat_hash,
  input  logic [5:0]  beat_count,
  input  logic [2:0]  beat_upper,
  input  logic [23:0] beat_tag,
  input  logic [63:0] beat_head,
  output logic        done_valid,
  output logic [1:0]  done_vlan,
  output logic        done_drop,
  output logic [63:0] done_spill,
  output logic [23:0] done_tag,
  output logic [15:0] length
);

  localparam logic [16:0] BYTES_LIMIT = '1;

  logic [16:0] bytes_q;
  logic [16:0] bytes_next;
  logic [17:0] bytes_sum;
  logic [63:0] spill_q;
  logic [63:0] spill_next;
  logic [16:0] done_bytes;
  logic [17:0] stripped;

  // Sum the kept bytes, saturating
  assign bytes_sum  = {1'b0, beat_first ? 17'd0 : bytes_q} + {12'd0, beat_count};
  assign bytes_next = bytes_sum[17] ? BYTES_LIMIT : bytes_sum[16:0];

  // Keep the head of the ninth beat, which the strip pulls into the hash
  always_comb begin
    if (beat_first) begin
      spill_next = '0;
    end else if (beat_spill) begin
      spill_next = beat_head;
    end else begin
      spill_next = spill_q;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      bytes_q <= bytes_next;
      spill_q <= spill_next;
    end
  end

  // Find a kept byte at or above the strip count in the last beat
  logic upper_kept;

  always_comb begin
    case (beat_vlan)
      2'd1:    upper_kept = beat_upper[1];
      2'd2:    upper_kept = beat_upper[2];
      default: upper_kept = beat_upper[0];
    endcase
  end

  // Register the packet end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= beat_valid && beat_last && !flush_start;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      done_bytes <= bytes_next;
      done_spill <= spill_next;
      done_vlan  <= beat_vlan;
      done_tag   <= beat_tag;
      done_drop  <= beat_hash && !upper_kept;
    end
  end

  // Subtract the strip and clamp to 16 bits
  assign stripped = {1'b0, done_bytes} - {13'd0, done_vlan, 2'd0};

  always_comb begin
    if (stripped[17]) begin
      length = '0;
    end else if (stripped[16]) begin
      length = '1;
    end else begin
      length = stripped[15:0];
    end
  end

endmodule
