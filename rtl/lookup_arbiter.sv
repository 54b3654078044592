// Round-robin lookup arbiter

module lookup_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       landed,
  input  logic [7:0][87:0] landed_data,
  input  logic [7:0]       flushing,
  input  logic             init_busy,
  input  logic             cfg_enable,
  input  logic             verdict_transfer,
  output logic [7:0]       grant,
  output logic             granted_valid,
  output logic             granted_bypass,
  output logic [2:0]       granted_port,
  output logic [87:0]      granted_data
);

  // The port register holds one verdict besides the 8 FIFO entries
  localparam logic [3:0] VERDICT_ROOM = 4'd9;

  logic [2:0]  pointer;
  logic [2:0]  grant_history;
  logic [3:0]  outstanding;
  logic [7:0]  eligible;
  logic [7:0]  ahead;
  logic [7:0]  candidates;
  logic [7:0]  first;
  logic        allowed;
  logic        grant_any;
  logic [2:0]  first_port;
  logic [87:0] first_data;

  // Pick the first eligible port at or after the pointer
  assign eligible   = landed & ~flushing;
  assign ahead      = eligible & ~((8'd1 << pointer) - 8'd1);
  assign candidates = (ahead != '0) ? ahead : eligible;
  assign first      = candidates & (~candidates + 8'd1);

  // Grant at most once a slot, never three edges after a grant whose write
  // would then meet this read, and only with room for every verdict owed
  assign allowed   = !init_busy && !grant_history[0] && !grant_history[2] && outstanding != VERDICT_ROOM;
  assign grant     = allowed ? first : '0;
  assign grant_any = grant != '0;

  // Encode the port and select its entry
  always_comb begin
    first_port = '0;
    first_data = '0;
    for (int port = 0; port < 8; port++) begin
      if (first[port]) begin
        first_port = 3'(port);
      end
      first_data = first_data | ({88{first[port]}} & landed_data[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer       <= '0;
      grant_history <= '0;
      outstanding   <= '0;
      granted_valid <= 1'b0;
    end else begin
      grant_history <= {grant_history[1:0], grant_any};
      granted_valid <= grant_any;
      outstanding   <= outstanding + 4'(grant_any) - 4'(verdict_transfer);
      if (grant_any) begin
        pointer <= first_port + 3'd1;
      end
    end
  end

  // Arbiter register
  always_ff @(posedge clk) begin
    if (grant_any) begin
      granted_bypass <= !cfg_enable;
      granted_port   <= first_port;
      granted_data   <= first_data;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));
  assert property (@(posedge clk) disable iff (!rst_n) grant_any |=> !grant_any);
  assert property (@(posedge clk) disable iff (!rst_n) outstanding <= VERDICT_ROOM);

endmodule
