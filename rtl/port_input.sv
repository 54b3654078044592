// Stream input register

module port_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [23:0]  s_axis_tuser,
  input  logic         flush_start,
  output logic         in_valid,
  output logic [255:0] in_data,
  output logic [5:0]   in_count,
  output logic [2:0]   in_upper,
  output logic [3:0]   in_index,
  output logic         in_last,
  output logic [23:0]  in_tag,
  output logic         evt_packet,
  output logic         evt_stall
);

  localparam logic [3:0] INDEX_LIMIT = 4'd9;

  logic         transfer;
  logic [3:0]   index_q;
  logic [3:0]   index_next;
  logic         in_packet_next;
  logic         discard_q;
  logic [255:0] kept_data;
  logic [5:0]   kept_count;

  assign transfer = s_axis_tvalid && s_axis_tready;

  // Count beats within the packet, saturating past the spill beat
  always_comb begin
    if (s_axis_tlast) begin
      index_next = '0;
    end else if (index_q == INDEX_LIMIT) begin
      index_next = INDEX_LIMIT;
    end else begin
      index_next = index_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= '0;
    end else if (transfer) begin
      index_q <= index_next;
    end
  end

  // Drop the rest of a packet cut by a flush
  assign in_packet_next = transfer ? !s_axis_tlast : (index_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_q <= 1'b0;
    end else if (flush_start) begin
      discard_q <= in_packet_next;
    end else if (transfer && s_axis_tlast) begin
      discard_q <= 1'b0;
    end
  end

  // Zero the bytes that tkeep leaves out
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      kept_data[8*lane +: 8] = s_axis_tkeep[lane] ? s_axis_tdata[8*lane +: 8] : 8'd0;
    end
  end

  always_comb begin
    kept_count = '0;
    for (int lane = 0; lane < 32; lane++) begin
      kept_count = kept_count + {5'd0, s_axis_tkeep[lane]};
    end
  end

  // Register the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer && !discard_q && !flush_start;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      in_data  <= kept_data;
      in_count <= kept_count;
      in_upper <= {|s_axis_tkeep[31:8], |s_axis_tkeep[31:4], |s_axis_tkeep};
      in_index <= index_q;
      in_last  <= s_axis_tlast;
    end
  end

  // Hold the tag of the first beat
  always_ff @(posedge clk) begin
    if (transfer && index_q == '0) begin
      in_tag <= s_axis_tuser;
    end
  end

  // Toggle the event lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_packet <= 1'b0;
      evt_stall  <= 1'b0;
    end else begin
      evt_packet <= evt_packet ^ (transfer && s_axis_tlast);
      evt_stall  <= evt_stall ^ (s_axis_tvalid && !s_axis_tready);
    end
  end

endmodule
