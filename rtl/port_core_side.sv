// Signature FIFO, core side

module port_core_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  write_pointer_gray,
  input  logic        rx_flush_req,
  input  logic        rx_flush_ack,
  input  logic [87:0] read_data,
  input  logic        sig_ready,
  output logic [3:0]  read_address,
  output logic [4:0]  read_pointer_gray,
  output logic        flush_req,
  output logic        flush_ack,
  output logic        flush_busy,
  output logic        sig_valid,
  output logic [87:0] sig_data
);

  typedef enum logic [1:0] {
    REQ_IDLE = 2'b00,
    REQ_DROP = 2'b01,
    REQ_WAIT = 2'b10,
    REQ_HOLD = 2'b11
  } request_state_t;

  typedef enum logic [2:0] {
    ACK_IDLE   = 3'd0,
    ACK_CLEAR  = 3'd1,
    ACK_DELAY  = 3'd2,
    ACK_RAISED = 3'd3,
    ACK_SETTLE = 3'd4
  } answer_state_t;

  request_state_t request_q;
  request_state_t request_next;
  answer_state_t  answer_q;
  answer_state_t  answer_next;
  logic           req_sync;
  logic           ack_sync;
  logic [4:0]     write_pointer_sync;
  logic [4:0]     read_pointer_q;
  logic [4:0]     read_pointer_next;
  logic           pointer_clear;
  logic           flush_start;
  logic           flushing;
  logic           empty;
  logic           take;
  logic           load;

  sync_2ff u_sync_flush_req (
    .clk (clk),
    .d   (rx_flush_req),
    .q   (req_sync)
  );

  sync_2ff u_sync_flush_ack (
    .clk (clk),
    .d   (rx_flush_ack),
    .q   (ack_sync)
  );

  sync_2ff #(
    .WIDTH (5)
  ) u_sync_write_pointer (
    .clk (clk),
    .d   (write_pointer_gray),
    .q   (write_pointer_sync)
  );

  // Request a flush after a core reset. The read pointer is kept until the
  // acknowledge. A reset in the drop phase waits for the acknowledge to fall,
  // so the rx side always sees the request drop.
  always_comb begin
    case (request_q)
      REQ_WAIT: request_next = ack_sync ? REQ_HOLD : REQ_WAIT;
      REQ_HOLD: request_next = REQ_DROP;
      REQ_DROP: request_next = ack_sync ? REQ_DROP : REQ_IDLE;
      default:  request_next = REQ_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= (request_q == REQ_DROP && ack_sync) ? REQ_DROP : REQ_WAIT;
    end else begin
      request_q <= request_next;
    end
  end

  assign flush_req = request_q[1];

  // Answer an rx flush request. The busy flag leads the acknowledge by two
  // cycles so that the hub has emptied its landing register first.
  assign flush_start = answer_q == ACK_IDLE && req_sync;

  always_comb begin
    case (answer_q)
      ACK_IDLE:   answer_next = req_sync ? ACK_CLEAR : ACK_IDLE;
      ACK_CLEAR:  answer_next = ACK_DELAY;
      ACK_DELAY:  answer_next = ACK_RAISED;
      ACK_RAISED: answer_next = req_sync ? ACK_RAISED : ACK_SETTLE;
      default:    answer_next = ACK_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_q <= ACK_IDLE;
    end else begin
      answer_q <= answer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_ack  <= 1'b0;
      flush_busy <= 1'b1;
    end else begin
      flush_ack  <= answer_next == ACK_RAISED;
      flush_busy <= request_next != REQ_IDLE || answer_next != ACK_IDLE;
    end
  end

  assign flushing = request_q != REQ_IDLE || answer_q != ACK_IDLE || flush_start;

  // Present one entry at a time and pop it when the hub takes it
  assign empty = flushing || read_pointer_gray == write_pointer_sync;
  assign take  = sig_valid && sig_ready && !flushing;
  assign load  = !empty && (!sig_valid || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sig_valid <= 1'b0;
    end else if (flushing) begin
      sig_valid <= 1'b0;
    end else if (load) begin
      sig_valid <= 1'b1;
    end else if (take) begin
      sig_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sig_data <= read_data;
    end
  end

  // Move the read pointer. Like the write pointer it is cleared only by the
  // handshake.
  assign pointer_clear = (request_q == REQ_WAIT && ack_sync) || flush_start;

  always_comb begin
    if (pointer_clear) begin
      read_pointer_next = '0;
    end else if (load) begin
      read_pointer_next = read_pointer_q + 5'd1;
    end else begin
      read_pointer_next = read_pointer_q;
    end
  end

  always_ff @(posedge clk) begin
    read_pointer_q    <= read_pointer_next;
    read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
  end

  assign read_address = read_pointer_q[3:0];

endmodule
