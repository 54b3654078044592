// Window slice

module window_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        role_current,
  input  logic        role_walk,
  input  logic        walk_write,
  input  logic [7:0]  walk_row,
  input  logic        read_lookup,
  input  logic [8:0]  read_index,
  input  logic [8:0]  write_index,
  input  logic [31:0] read_tag,
  input  logic        forward_match,
  input  logic        window_hit,
  output logic        hit,
  output logic        evict
);

  logic         current_q;
  logic         walk_q;
  logic         read_live_q;
  logic         read_current_q;
  logic         read_bank_q;
  logic         compare_live_q;
  logic         compare_current_q;
  logic         forward_q;
  logic         write_q;
  logic [127:0] row_q;
  logic [31:0]  compare_tag;
  logic [127:0] merged_q;
  logic [127:0] base;
  logic [127:0] merged;
  logic [3:0]   match;
  logic [3:0]   empty;
  logic         full;
  logic [1:0]   free_way;
  logic [1:0]   write_way;
  logic         write_enable;
  logic         read_a;
  logic         read_b;
  logic         enable_a;
  logic         enable_b;
  logic         write_a;
  logic         write_b;
  logic [7:0]   bank_row;
  logic [127:0] bank_wdata;
  logic [127:0] rdata_a;
  logic [127:0] rdata_b;

  // Bank roles, copied from the central decode one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_q <= 1'b0;
      walk_q    <= 1'b1;
    end else begin
      current_q <= role_current;
      walk_q    <= role_walk;
    end
  end

  // Carry the roles each lookup read under, and its compare results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_live_q       <= 1'b0;
      read_current_q    <= 1'b0;
      compare_live_q    <= 1'b0;
      compare_current_q <= 1'b0;
      forward_q         <= 1'b0;
      write_q           <= 1'b0;
      hit               <= 1'b0;
      evict             <= 1'b0;
    end else begin
      read_live_q       <= read_lookup && !walk_q;
      read_current_q    <= read_lookup && current_q;
      compare_live_q    <= read_live_q;
      compare_current_q <= read_current_q;
      forward_q         <= write_enable && forward_match;
      write_q           <= compare_current_q;
      hit               <= compare_live_q && (|match);
      evict             <= compare_current_q && full;
    end
  end

  always_ff @(posedge clk) begin
    if (read_lookup) begin
      read_bank_q <= read_index[8];
    end
  end

  // Register the row read from the selected bank, and a copy of the tag
  // for this slice's compare
  always_ff @(posedge clk) begin
    if (read_live_q) begin
      row_q       <= read_bank_q ? rdata_b : rdata_a;
      compare_tag <= read_tag;
    end
  end

  // Take the previous write's merged row when it went to this bank and row,
  // so its tag counts as a hit and the way it overwrote is not compared
  assign base = forward_q ? merged_q : row_q;

  // Compare the four ways and find the lowest empty one
  for (genvar way = 0; way < 4; way++) begin : g_way
    assign match[way] = base[32*way +: 32] == compare_tag;
    assign empty[way] = base[32*way +: 32] == '0;
  end

  assign full = empty == '0;

  always_comb begin
    free_way = 2'd3;
    for (int way = 2; way >= 0; way--) begin
      if (empty[way]) begin
        free_way = 2'(way);
      end
    end
  end

  // Insert the tag, over way T[1:0] when the row is full
  assign write_way = full ? compare_tag[1:0] : free_way;

  for (genvar way = 0; way < 4; way++) begin : g_merge
    assign merged[32*way +: 32] = (write_way == 2'(way)) ? compare_tag : base[32*way +: 32];
  end

  always_ff @(posedge clk) begin
    if (compare_current_q) begin
      merged_q <= merged;
    end
  end

  // Bank controls. The walker owns a retiring bank. A lookup bank takes its
  // ce for the write slot whatever the hit, to keep the long hit OR on the
  // write enable alone; a hit then costs one unused read.
  assign write_enable = write_q && !window_hit;
  assign read_a       = read_lookup && !read_index[8];
  assign read_b       = read_lookup && read_index[8];
  assign enable_a     = walk_q ? walk_write : read_a || (write_q && !write_index[8]);
  assign enable_b     = walk_q ? walk_write : read_b || (write_q && write_index[8]);
  assign write_a      = walk_q ? walk_write : write_enable && !write_index[8];
  assign write_b      = walk_q ? walk_write : write_enable && write_index[8];
  assign bank_row     = walk_q ? walk_row : (write_q ? write_index[7:0] : read_index[7:0]);
  assign bank_wdata   = walk_q ? '0 : merged_q;

  sram_bank u_bank_a (
    .clk   (clk),
    .ce    (enable_a),
    .we    (write_a),
    .addr  (bank_row),
    .wdata (bank_wdata),
    .rdata (rdata_a)
  );

  sram_bank u_bank_b (
    .clk   (clk),
    .ce    (enable_b),
    .we    (write_b),
    .addr  (bank_row),
    .wdata (bank_wdata),
    .rdata (rdata_b)
  );

  // Check that a read never meets a write, and the walker never a lookup write
  assert property (@(posedge clk) disable iff (!rst_n) !(read_lookup && !walk_q && write_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(walk_q && write_q));

endmodule
