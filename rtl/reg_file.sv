// Configuration, status and counters

module reg_file #(
  parameter int SLICES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_sync_n,
  input  logic        access,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        cfg_enable,
  output logic        cfg_strip_en,
  output logic        cfg_mask_en,
  output logic [15:0] cfg_slice_period,
  input  logic        status_init_busy,
  input  logic [3:0]  status_current_slice,
  input  logic        evt_verdict,
  input  logic        evt_drop,
  input  logic        evt_evict,
  input  logic        evt_rollover,
  input  logic [7:0]  port_evt_packet,
  input  logic [7:0]  port_evt_stall
);

  localparam logic [4:0] CTRL          = 5'h01;
  localparam logic [4:0] SLICE_PERIOD  = 5'h02;
  localparam logic [4:0] STATUS        = 5'h03;
  localparam logic [4:0] COUNTER_CLEAR = 5'h04;
  localparam logic [4:0] VERDICTS      = 5'h08;
  localparam logic [4:0] DROPS         = 5'h09;
  localparam logic [4:0] EVICTIONS     = 5'h0A;
  localparam logic [4:0] ROLLOVERS     = 5'h0B;

  localparam logic [15:0] PERIOD_MIN = 16'd512;
  localparam logic [15:0] PERIOD_MAX = 16'd2048;

  logic        period_low;
  logic        period_high;
  logic [15:0] period_clamped;
  logic        counter_clear_q;
  logic        verdict_q;
  logic        drop_q;
  logic        evict_q;
  logic        rollover_q;
  logic [15:0] port_toggle_sync;
  logic [15:0] port_toggle_q;
  logic [15:0] port_event;
  logic [31:0] verdicts;
  logic [31:0] drops;
  logic [31:0] evictions;
  logic [31:0] rollovers;
  logic [31:0] packets [8];
  logic [31:0] stalls [8];

  // Clamp the written period to 512..2048
  assign period_low  = write_data[31:9] == '0;
  assign period_high = write_data[31:12] != '0 || (write_data[11] && write_data[10:0] != '0);

  always_comb begin
    if (period_low) begin
      period_clamped = PERIOD_MIN;
    end else if (period_high) begin
      period_clamped = PERIOD_MAX;
    end else begin
      period_clamped = write_data[15:0];
    end
  end

  // Write the configuration
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      cfg_enable       <= 1'b1;
      cfg_strip_en     <= 1'b1;
      cfg_mask_en      <= 1'b1;
      cfg_slice_period <= 16'd1024;
    end else if (access && write) begin
      if (address == CTRL) begin
        cfg_enable   <= write_data[0];
        cfg_strip_en <= write_data[1];
        cfg_mask_en  <= write_data[2];
      end
      if (address == SLICE_PERIOD) begin
        cfg_slice_period <= period_clamped;
      end
    end
  end

  // Register the clear and the core events
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      counter_clear_q <= 1'b0;
      verdict_q       <= 1'b0;
      drop_q          <= 1'b0;
      evict_q         <= 1'b0;
      rollover_q      <= 1'b0;
    end else begin
      counter_clear_q <= access && write && address == COUNTER_CLEAR && write_data[0];
      verdict_q       <= evt_verdict;
      drop_q          <= evt_drop;
      evict_q         <= evt_evict;
      rollover_q      <= evt_rollover;
    end
  end

  // Synchronize the port toggles
  sync_2ff #(
    .WIDTH (16)
  ) u_port_event_sync (
    .clk (clk_core),
    .d   ({port_evt_stall, port_evt_packet}),
    .q   (port_toggle_sync)
  );

  // Follow the toggles through a core reset, which leaves the partitions'
  // rx side alone, so that a toggle level held across it counts nothing.
  always_ff @(posedge clk_core) begin
    port_toggle_q <= port_toggle_sync;
  end

  assign port_event = port_toggle_sync ^ port_toggle_q;

  // Count the events
  event_counter u_verdicts (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .clear     (counter_clear_q),
    .increment (verdict_q),
    .count     (verdicts)
  );

  event_counter u_drops (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .clear     (counter_clear_q),
    .increment (drop_q),
    .count     (drops)
  );

  event_counter u_evictions (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .clear     (counter_clear_q),
    .increment (evict_q),
    .count     (evictions)
  );

  event_counter u_rollovers (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .clear     (counter_clear_q),
    .increment (rollover_q),
    .count     (rollovers)
  );

  for (genvar port = 0; port < 8; port++) begin : g_port
    event_counter u_packets (
      .clk       (clk_core),
      .rst_n     (rst_core_sync_n),
      .clear     (counter_clear_q),
      .increment (port_event[port]),
      .count     (packets[port])
    );

    event_counter u_stalls (
      .clk       (clk_core),
      .rst_n     (rst_core_sync_n),
      .clear     (counter_clear_q),
      .increment (port_event[8 + port]),
      .count     (stalls[port])
    );
  end

  // Select the read data
  always_comb begin
    case (address)
      CTRL:         read_data = {29'd0, cfg_mask_en, cfg_strip_en, cfg_enable};
      SLICE_PERIOD: read_data = {16'd0, cfg_slice_period};
      STATUS:       read_data = {20'd0, 4'(SLICES), status_current_slice, 3'd0, status_init_busy};
      VERDICTS:     read_data = verdicts;
      DROPS:        read_data = drops;
      EVICTIONS:    read_data = evictions;
      ROLLOVERS:    read_data = rollovers;
      default: begin
        if (address[4] && address[3]) begin
          read_data = stalls[address[2:0]];
        end else if (address[4]) begin
          read_data = packets[address[2:0]];
        end else begin
          read_data = '0;
        end
      end
    endcase
  end

endmodule
