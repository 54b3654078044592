// Verdict FIFO and port register

module verdict_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        verdict_valid,
  input  logic [29:0] verdict_data,
  input  logic        m_verdict_ready,
  output logic        m_verdict_valid,
  output logic [31:0] m_verdict_data,
  output logic        queued,
  output logic        port_valid,
  output logic        transfer
);

  localparam logic [3:0] DEPTH = 4'd8;

  logic [29:0] entries [8];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic [29:0] port_data;
  logic        port_free;
  logic        pop;
  logic        direct;
  logic        push;

  // Pass a verdict straight to the port register while the FIFO is empty
  assign transfer  = port_valid && m_verdict_ready;
  assign port_free = !port_valid || m_verdict_ready;
  assign pop       = port_free && count != '0;
  assign direct    = port_free && count == '0 && verdict_valid;
  assign push      = verdict_valid && !direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      head       <= '0;
      tail       <= '0;
      count      <= '0;
    end else begin
      if (port_free) begin
        port_valid <= count != '0 || verdict_valid;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      if (push) begin
        tail <= tail + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // Keep a copy of the valid flop for the port alone, since the 380 ps
  // output budget leaves no time for the internal loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_verdict_valid <= 1'b0;
    end else if (port_free) begin
      m_verdict_valid <= count != '0 || verdict_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      port_data <= entries[head];
    end else if (direct) begin
      port_data <= verdict_data;
    end
  end

  // Write every arriving verdict at the tail, queued or not, to keep
  // m_verdict_ready off the FIFO's enables. The credit check in the arbiter
  // leaves the tail entry free whenever a verdict arrives.
  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      entries[tail] <= verdict_data;
    end
  end

  assign m_verdict_data = {2'b00, port_data};
  assign queued         = count != '0;

  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) port_valid == m_verdict_valid);

endmodule
