// Signature FIFO, rx side

module port_sig_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [87:0] push_data,
  input  logic [1:0]  in_flight,
  input  logic        core_flush_req,
  input  logic        core_flush_ack,
  input  logic [4:0]  read_pointer_gray,
  input  logic [3:0]  read_address,
  output logic [87:0] read_data,
  output logic [4:0]  write_pointer_gray,
  output logic        flush_req,
  output logic        flush_ack,
  output logic        flush_start,
  output logic        flushing,
  output logic        s_axis_tready,
  output logic        core_wake
);

  typedef enum logic [1:0] {
    REQ_IDLE = 2'b00,
    REQ_DROP = 2'b01,
    REQ_WAIT = 2'b10,
    REQ_HOLD = 2'b11
  } request_state_t;

  typedef enum logic [1:0] {
    ACK_IDLE   = 2'b00,
    ACK_CLEAR  = 2'b01,
    ACK_RAISED = 2'b10,
    ACK_SETTLE = 2'b11
  } answer_state_t;

  request_state_t request_q;
  request_state_t request_next;
  answer_state_t  answer_q;
  answer_state_t  answer_next;
  logic           ack_sync;
  logic [4:0]     read_pointer_sync;
  logic [4:0]     read_pointer_bin;
  logic [4:0]     write_pointer_q;
  logic [4:0]     write_pointer_next;
  logic           pointer_clear;
  logic [4:0]     fill;
  logic [4:0]     free;
  logic [87:0]    entries [16];

  sync_2ff u_sync_flush_ack (
    .clk (clk),
    .d   (core_flush_ack),
    .q   (ack_sync)
  );

  sync_2ff #(
    .WIDTH (5)
  ) u_sync_read_pointer (
    .clk (clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_sync)
  );

  // Request a flush after an rx reset. The request rises in reset and the
  // write pointer is kept until the acknowledge, because the core side still
  // reads it. A reset in the drop phase waits for the acknowledge to fall, so
  // the core side always sees the request drop.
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

  // Answer a core flush request
  assign flush_start = answer_q == ACK_IDLE && core_flush_req;

  always_comb begin
    case (answer_q)
      ACK_IDLE:   answer_next = core_flush_req ? ACK_CLEAR : ACK_IDLE;
      ACK_CLEAR:  answer_next = ACK_RAISED;
      ACK_RAISED: answer_next = core_flush_req ? ACK_RAISED : ACK_SETTLE;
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
      flush_ack <= 1'b0;
    end else begin
      flush_ack <= answer_next == ACK_RAISED;
    end
  end

  assign flushing = request_q != REQ_IDLE || answer_q != ACK_IDLE;

  // Move the write pointer. It has no reset and only the handshake clears it,
  // which keeps a reset from showing the core side a jump.
  assign pointer_clear = (request_q == REQ_WAIT && ack_sync) || flush_start;

  always_comb begin
    if (pointer_clear) begin
      write_pointer_next = '0;
    end else if (push) begin
      write_pointer_next = write_pointer_q + 5'd1;
    end else begin
      write_pointer_next = write_pointer_q;
    end
  end

  always_ff @(posedge clk) begin
    write_pointer_q    <= write_pointer_next;
    write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
  end

  // Write the entry
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer_q[3:0]] <= push_data;
    end
  end

  assign read_data = entries[read_address];

  // Count the entries seen from this side
  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      read_pointer_bin[bit_index] = ^(read_pointer_sync >> bit_index);
    end
  end

  assign fill = write_pointer_q - read_pointer_bin;
  assign free = 5'd16 - fill;

  // Raise tready only while the free entries exceed the signatures in flight
  // plus the one that the registered tready may still admit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !flushing && !flush_start && free > {2'b00, in_flight} + 5'd1;
    end
  end

  // Wake the core side while an entry is queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_wake <= 1'b0;
    end else begin
      core_wake <= !flushing && !flush_start && write_pointer_next != read_pointer_bin;
    end
  end

  // Check for overflow
  always_ff @(posedge clk) begin
    if (rst_n && push && !flushing) begin
      assert (fill < 5'd16)
      else $error("signature FIFO overflow");
    end
  end

endmodule
