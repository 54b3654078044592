// Field mask unit

module port_mask (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush_start,
  input  logic         cfg_mask_en,
  input  logic         in_valid,
  input  logic [3:0]   in_index,
  input  logic         in_last,
  input  logic [5:0]   in_count,
  input  logic [2:0]   in_upper,
  input  logic [23:0]  in_tag,
  input  logic [255:0] strip_data,
  input  logic [1:0]   strip_vlan,
  input  logic [15:0]  strip_type,
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_hash,
  output logic         beat_spill,
  output logic [1:0]   beat_vlan,
  output logic [5:0]   beat_count,
  output logic [2:0]   beat_upper,
  output logic [23:0]  beat_tag,
  output logic [255:0] beat_data
);

  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;

  logic        mask_en_q;
  logic        in_first;
  logic        is_ipv4;
  logic        is_ipv6;
  logic [31:0] zero_first;
  logic        zero_second_q;
  logic [31:0] zero_lanes;
  logic [255:0] masked_data;

  // Sample the quasi-static setting
  always_ff @(posedge clk) begin
    mask_en_q <= cfg_mask_en;
  end

  assign in_first = in_index == 4'd0;
  assign is_ipv4  = mask_en_q && strip_type == TYPE_IPV4;
  assign is_ipv6  = mask_en_q && strip_type == TYPE_IPV6;

  // Map the masked positions to first-beat lanes. Stripped position p sits in
  // lane p plus the strip count, so with two tags the IPv4 checksum falls into
  // lanes 0 and 1 of the second beat.
  always_comb begin
    zero_first = '0;
    case (strip_vlan)
      2'd1: begin
        zero_first[26] = is_ipv4;
        zero_first[28] = is_ipv4;
        zero_first[29] = is_ipv4;
        zero_first[25] = is_ipv6;
      end
      2'd2: begin
        zero_first[30] = is_ipv4;
        zero_first[29] = is_ipv6;
      end
      default: begin
        zero_first[22] = is_ipv4;
        zero_first[24] = is_ipv4;
        zero_first[25] = is_ipv4;
        zero_first[21] = is_ipv6;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      zero_second_q <= is_ipv4 && strip_vlan == 2'd2;
    end
  end

  always_comb begin
    zero_lanes = '0;
    if (in_first) begin
      zero_lanes = zero_first;
    end else if (in_index == 4'd1) begin
      zero_lanes[0] = zero_second_q;
      zero_lanes[1] = zero_second_q;
    end
  end

  // Zero the masked lanes
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      masked_data[8*lane +: 8] = zero_lanes[lane] ? 8'd0 : strip_data[8*lane +: 8];
    end
  end

  // Register the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid && !flush_start;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      beat_first <= in_first;
      beat_last  <= in_last;
      beat_hash  <= in_index < 4'd8;
      beat_spill <= in_index == 4'd8;
      beat_vlan  <= strip_vlan;
      beat_count <= in_count;
      beat_upper <= in_upper;
      beat_tag   <= in_tag;
      beat_data  <= masked_data;
    end
  end

endmodule
