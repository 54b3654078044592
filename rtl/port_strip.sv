// VLAN strip unit

module port_strip (
  input  logic         clk,
  input  logic         cfg_strip_en,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [255:0] in_data,
  output logic [255:0] strip_data,
  output logic [1:0]   strip_vlan,
  output logic [15:0]  strip_type
);

  logic        strip_en_q;
  logic [1:0]  vlan_q;
  logic [1:0]  vlan_found;
  logic [15:0] outer_type;
  logic [15:0] inner_type;
  logic [15:0] third_type;

  // Sample the quasi-static setting
  always_ff @(posedge clk) begin
    strip_en_q <= cfg_strip_en;
  end

  function automatic logic is_vlan(input logic [15:0] ether_type);
    return ether_type == 16'h8100 || ether_type == 16'h88A8 || ether_type == 16'h9100;
  endfunction

  // Find the tags, position 12 being the high byte
  assign outer_type = {in_data[8*12 +: 8], in_data[8*13 +: 8]};
  assign inner_type = {in_data[8*16 +: 8], in_data[8*17 +: 8]};
  assign third_type = {in_data[8*20 +: 8], in_data[8*21 +: 8]};

  always_comb begin
    if (!strip_en_q || !is_vlan(outer_type)) begin
      vlan_found = 2'd0;
    end else if (!is_vlan(inner_type)) begin
      vlan_found = 2'd1;
    end else begin
      vlan_found = 2'd2;
    end
  end

  // Hold the count for the rest of the packet
  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      vlan_q <= vlan_found;
    end
  end

  assign strip_vlan = in_first ? vlan_found : vlan_q;

  // Take the type field that follows the tags
  always_comb begin
    case (vlan_found)
      2'd1:    strip_type = inner_type;
      2'd2:    strip_type = third_type;
      default: strip_type = outer_type;
    endcase
  end

  // Realign the first beat. Bytes 0 to 11 move up over the tags and the lanes
  // below them are zeroed. Later beats keep their raw alignment, and the CRC
  // seed absorbs the zero lanes.
  always_comb begin
    strip_data = in_data;
    if (in_first) begin
      case (vlan_found)
        2'd1: begin
          strip_data[8*0 +: 8*4]  = '0;
          strip_data[8*4 +: 8*12] = in_data[8*0 +: 8*12];
        end
        2'd2: begin
          strip_data[8*0 +: 8*8]  = '0;
          strip_data[8*8 +: 8*12] = in_data[8*0 +: 8*12];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
