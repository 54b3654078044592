// Dedup top-level testbench

module dedup_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import dedup_tb_pkg::*;

  localparam int CASE_WORDS = 16384;

  // Engine ports
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_rx [PORTS];
  logic         rst_rx_n [PORTS];
  logic         tvalid [PORTS];
  logic         tready [PORTS];
  logic [255:0] tdata [PORTS];
  logic [31:0]  tkeep [PORTS];
  logic         tlast [PORTS];
  logic [23:0]  tuser [PORTS];
  logic         verdict_valid;
  logic         verdict_ready;
  logic [31:0]  verdict_data;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en;
  logic         test_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  // Another slave on the bus can hold hready low with wait states of its own
  logic other_phase;
  logic other_ready;

  assign hready = other_phase ? other_ready : hreadyout;

  dedup_top dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_rx0(clk_rx[0]), .rst_rx0_n(rst_rx_n[0]),
    .s0_axis_tvalid(tvalid[0]), .s0_axis_tready(tready[0]), .s0_axis_tdata(tdata[0]),
    .s0_axis_tkeep(tkeep[0]), .s0_axis_tlast(tlast[0]), .s0_axis_tuser(tuser[0]),
    .clk_rx1(clk_rx[1]), .rst_rx1_n(rst_rx_n[1]),
    .s1_axis_tvalid(tvalid[1]), .s1_axis_tready(tready[1]), .s1_axis_tdata(tdata[1]),
    .s1_axis_tkeep(tkeep[1]), .s1_axis_tlast(tlast[1]), .s1_axis_tuser(tuser[1]),
    .clk_rx2(clk_rx[2]), .rst_rx2_n(rst_rx_n[2]),
    .s2_axis_tvalid(tvalid[2]), .s2_axis_tready(tready[2]), .s2_axis_tdata(tdata[2]),
    .s2_axis_tkeep(tkeep[2]), .s2_axis_tlast(tlast[2]), .s2_axis_tuser(tuser[2]),
    .clk_rx3(clk_rx[3]), .rst_rx3_n(rst_rx_n[3]),
    .s3_axis_tvalid(tvalid[3]), .s3_axis_tready(tready[3]), .s3_axis_tdata(tdata[3]),
    .s3_axis_tkeep(tkeep[3]), .s3_axis_tlast(tlast[3]), .s3_axis_tuser(tuser[3]),
    .clk_rx4(clk_rx[4]), .rst_rx4_n(rst_rx_n[4]),
    .s4_axis_tvalid(tvalid[4]), .s4_axis_tready(tready[4]), .s4_axis_tdata(tdata[4]),
    .s4_axis_tkeep(tkeep[4]), .s4_axis_tlast(tlast[4]), .s4_axis_tuser(tuser[4]),
    .clk_rx5(clk_rx[5]), .rst_rx5_n(rst_rx_n[5]),
    .s5_axis_tvalid(tvalid[5]), .s5_axis_tready(tready[5]), .s5_axis_tdata(tdata[5]),
    .s5_axis_tkeep(tkeep[5]), .s5_axis_tlast(tlast[5]), .s5_axis_tuser(tuser[5]),
    .clk_rx6(clk_rx[6]), .rst_rx6_n(rst_rx_n[6]),
    .s6_axis_tvalid(tvalid[6]), .s6_axis_tready(tready[6]), .s6_axis_tdata(tdata[6]),
    .s6_axis_tkeep(tkeep[6]), .s6_axis_tlast(tlast[6]), .s6_axis_tuser(tuser[6]),
    .clk_rx7(clk_rx[7]), .rst_rx7_n(rst_rx_n[7]),
    .s7_axis_tvalid(tvalid[7]), .s7_axis_tready(tready[7]), .s7_axis_tdata(tdata[7]),
    .s7_axis_tkeep(tkeep[7]), .s7_axis_tlast(tlast[7]), .s7_axis_tuser(tuser[7]),
    .m_verdict_valid(verdict_valid), .m_verdict_ready(verdict_ready), .m_verdict_data(verdict_data),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans),
    .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata), .hready(hready),
    .hreadyout(hreadyout), .hrdata(hrdata), .hresp(hresp),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------
  // Bench state

  string test_name;
  bench_state bench;
  bit failed;
  bit checking;
  real core_period;
  real rx_period [PORTS];
  real hclk_period;
  longint core_cycle;
  bit core_in_reset;
  int core_resets;
  int slices;

  // Core edges since rst_core_n last rose, and the first of them that saw
  // m_verdict_valid high
  int core_run_edges;
  int verdict_first_edge;

  // Verdict handshake. ready_mode 0 holds m_verdict_ready low, 1 high, and 2
  // drives it at random, high ready_percent of the time.
  int ready_mode;
  int ready_percent;
  int ready_high_run;
  int core_reset_edges;
  bit held_valid;
  logic [31:0] held_data;

  // AHB-Lite requests, one or two transfers
  bit ahb_busy;
  bit ahb_request;
  bit ahb_waiting;
  int request_count;
  int other_waits;
  bit request_other [2];
  bit request_write [2];
  logic [11:0] request_address [2];
  logic [31:0] request_data [2];
  logic [2:0] request_size [2];
  logic [31:0] reply_data [2];
  bit reply_error [2];
  int reply_waits [2];

  logic [31:0] case_words [CASE_WORDS];

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%10.1f ns] %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.84;
    clk_core = 0;
    #0.31;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    hclk_period = 2.5;
    hclk = 0;
    #1.07;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // Give each receive clock its own period within 100 ppm of 3.199 ns
  function automatic real rx_period_of(int p);
    return 3.199 * (1.0 + (p * 26.0 - 91.0) * 1.0e-6);
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_rx_clock
    initial begin
      rx_period[p] = rx_period_of(p);
      clk_rx[p] = 0;
      #(0.13 + 0.37 * p);
      forever begin
        #(rx_period[p] / 2.0);
        clk_rx[p] = ~clk_rx[p];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Sample the sources at the rising edge, drive them at the falling one

  for (genvar p = 0; p < PORTS; p++) begin : g_source
    initial begin
      logic valid;
      logic [255:0] data;
      logic [31:0] keep;
      logic last;
      logic [23:0] user;
      tvalid[p] = 1'b0;
      tdata[p] = '0;
      tkeep[p] = '0;
      tlast[p] = 1'b0;
      tuser[p] = '0;
      @(posedge checking);
      forever begin
        @(posedge clk_rx[p]);
        bench.source_edge(p, tvalid[p], tready[p], tlast[p], !rst_rx_n[p], core_in_reset, checking, core_cycle,
                          $realtime);
        @(negedge clk_rx[p]);
        bench.source_drive(p, core_cycle, valid, data, keep, last, user);
        tvalid[p] = valid;
        tdata[p] = data;
        tkeep[p] = keep;
        tlast[p] = last;
        tuser[p] = user;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Check the verdict port at every edge

  // Edges after a core reset's release at which m_verdict_valid is still low
  function automatic int verdict_low_edges();
    return 263 + bench.sync_edges;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    core_run_edges = rst_core_n ? core_run_edges + 1 : 0;
    if (core_run_edges == 1) verdict_first_edge = 0;
    if (verdict_first_edge == 0 && core_run_edges > 0 && verdict_valid === 1'b1) verdict_first_edge = core_run_edges;
    if (checking) begin
      if (core_reset_edges >= 2 && verdict_valid !== 1'b0)
        fail($sformatf("m_verdict_valid is %b during core reset", verdict_valid));
      if (core_run_edges > 0 && core_run_edges <= verdict_low_edges() && verdict_valid !== 1'b0)
        fail($sformatf("m_verdict_valid is %b at edge %0d after the core reset, before the clearing walk can end",
                       verdict_valid, core_run_edges));
      if (core_reset_edges == 0 && $isunknown(verdict_valid))
        fail("m_verdict_valid is unknown");
      if (held_valid && core_reset_edges == 0 && (verdict_valid !== 1'b1 || verdict_data !== held_data))
        fail($sformatf("verdict %08x changed to %08x (valid %b) before it was taken",
                       held_data, verdict_data, verdict_valid));
      ready_high_run = (verdict_ready === 1'b1) ? ready_high_run + 1 : 0;
      if (verdict_valid === 1'b1 && verdict_ready === 1'b1 && core_reset_edges == 0)
        bench.verdict(verdict_data, core_cycle, ready_high_run >= 24);
      held_valid = verdict_valid === 1'b1 && verdict_ready !== 1'b1 && core_reset_edges == 0;
      held_data = verdict_data;
      if (bench.error.len() > 0) fail(bench.error);
    end
  end

  always @(negedge clk_core) begin
    if (core_in_reset || ready_mode == 0) verdict_ready <= 1'b0;
    else if (ready_mode == 1) verdict_ready <= 1'b1;
    else verdict_ready <= bench.chance(ready_percent);
  end

  // ---------------------------------------------------------------------
  // AHB-Lite master. The address phase of a request's second transfer is
  // driven during the data phase of the first.

  function automatic void drive_address(int k);
    hsel = !request_other[k];
    haddr = request_address[k];
    htrans = 2'b10;
    hwrite = request_write[k];
    hsize = request_size[k];
  endfunction

  initial begin
    bit first_error;
    @(posedge checking);
    forever begin
      wait (ahb_request);
      @(negedge hclk);
      drive_address(0);
      do @(posedge hclk); while (hready !== 1'b1);

      for (int k = 0; k < request_count; k++) begin
        @(negedge hclk);
        hwdata = request_write[k] ? request_data[k] : bench.rand32();
        other_phase = request_other[k];
        other_ready = !request_other[k];
        if (k + 1 < request_count) begin
          drive_address(k + 1);
        end else begin
          hsel = 1'b0;
          htrans = 2'b00;
          hwrite = 1'b0;
        end

        // Let the other slave hold the bus; this one must stay ready and idle
        if (request_other[k]) begin
          repeat (other_waits) begin
            @(posedge hclk);
            if (hreadyout !== 1'b1) fail($sformatf("hreadyout is %b while another slave holds the bus", hreadyout));
          end
          @(negedge hclk);
          other_ready = 1'b1;
          @(posedge hclk);
          reply_data[k] = '0;
          reply_error[k] = 0;
          reply_waits[k] = other_waits;
          continue;
        end

        // Wait out the data phase
        reply_waits[k] = 0;
        first_error = 0;
        ahb_waiting = 1;
        forever begin
          @(posedge hclk);
          if (hreadyout === 1'b1) break;
          if (hreadyout !== 1'b0)
            fail($sformatf("hreadyout is %b during an access to %03x", hreadyout, request_address[k]));
          first_error = (hresp === 1'b1);
          reply_waits[k]++;
          if (reply_waits[k] > 400) begin
            fail($sformatf("access to %03x still waiting after 400 hclk cycles", request_address[k]));
            break;
          end
        end
        ahb_waiting = 0;
        reply_data[k] = hrdata;
        reply_error[k] = (hresp === 1'b1);
        if (hresp !== 1'b0 && hresp !== 1'b1) fail($sformatf("hresp is %b at the end of an access", hresp));
        if (reply_error[k] && !first_error)
          fail($sformatf("ERROR response to %03x without its first cycle (hreadyout low, hresp high)",
                         request_address[k]));
        if (!request_write[k] && !reply_error[k] && $isunknown(reply_data[k]))
          fail($sformatf("read of %03x returned %h", request_address[k], reply_data[k]));
      end
      ahb_request = 0;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output int waits);
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1;
    request_count = 1;
    request_other[0] = 0;
    request_write[0] = write;
    request_address[0] = address;
    request_data[0] = data;
    request_size[0] = size;
    ahb_request = 1;
    wait (!ahb_request);
    rdata = reply_data[0];
    error = reply_error[0];
    waits = reply_waits[0];
    ahb_busy = 0;
  endtask

  // Issue two word transfers back to back
  task automatic ahb_pair(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_data,
                          input bit second_write, input logic [11:0] second_address,
                          input logic [31:0] second_data, output logic [31:0] first_read,
                          output logic [31:0] second_read);
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1;
    request_count = 2;
    request_other = '{0, 0};
    request_write = '{first_write, second_write};
    request_address = '{first_address, second_address};
    request_data = '{first_data, second_data};
    request_size = '{3'd2, 3'd2};
    ahb_request = 1;
    wait (!ahb_request);
    first_read = reply_data[0];
    second_read = reply_data[1];
    if (reply_error[0] || reply_error[1])
      fail($sformatf("back-to-back transfers to %03x and %03x got an ERROR response", first_address, second_address));
    ahb_busy = 0;
  endtask

  // Access this slave right behind another slave's transfer with wait states
  task automatic ahb_after_other(input int waits, input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] rdata);
    logic [11:0] junk_address;
    logic [31:0] junk_data;
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1;
    request_count = 2;
    other_waits = waits;
    request_other = '{1, 0};
    request_write = '{1, write};
    junk_address = bench.rand32();
    junk_data = bench.rand32();
    request_address = '{junk_address, address};
    request_data = '{junk_data, data};
    request_size = '{3'd2, 3'd2};
    ahb_request = 1;
    wait (!ahb_request);
    rdata = reply_data[1];
    if (reply_error[1]) fail($sformatf("access to %03x behind another slave got an ERROR response", address));
    ahb_busy = 0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb_transfer(0, address, 0, 3'd2, data, error, waits);
    if (error) fail($sformatf("read of %03x got an ERROR response", address));
    if (waits > 16) fail($sformatf("read of %03x took %0d wait cycles, over 16", address, waits));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    int waits;
    ahb_transfer(1, address, data, 3'd2, ignored, error, waits);
    if (error) fail($sformatf("write of %08x to %03x got an ERROR response", data, address));
    if (waits > 16) fail($sformatf("write to %03x took %0d wait cycles, over 16", address, waits));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %08x, expected %08x", name, value, expected));
  endtask

  // Write CTRL only while no packet is in flight, because its strip and mask
  // bits reach the ports as a quasi-static setting
  task automatic write_ctrl(input logic [31:0] value);
    wait_quiet(20000);
    ahb_write(REG_CTRL, value);
    bench.set_ctrl(value);
  endtask

  task automatic write_period(input logic [31:0] value);
    ahb_write(REG_SLICE_PERIOD, value);
    bench.set_period(core_cycle, value);
  endtask

  task automatic read_status(output int busy, output int slice, output int count);
    logic [31:0] value;
    ahb_read(REG_STATUS, value);
    busy = value[0];
    slice = value[7:4];
    count = value[11:8];
  endtask

  // Wait for a fresh slice, so that what follows falls into one slice
  task automatic wait_rollover(input int limit_cycles);
    int busy;
    int first;
    int slice;
    int count;
    longint start;
    longint earlier;
    longint deadline;
    deadline = core_cycle + limit_cycles;
    earlier = core_cycle;
    read_status(busy, first, count);
    forever begin
      start = core_cycle;
      read_status(busy, slice, count);
      if (slice != first) break;
      earlier = start;
      if (core_cycle > deadline) begin
        fail($sformatf("STATUS current slice stayed at %0d for %0d cycles", first, limit_cycles));
        return;
      end
    end
    if (slice != (first + 1) % slices)
      fail($sformatf("current slice went from %0d to %0d, expected %0d", first, slice, (first + 1) % slices));
    bench.model.rollover_seen(earlier, core_cycle);
  endtask

  // ---------------------------------------------------------------------
  // Waits and resets

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Wait until every packet owed a verdict has one. Packets that a reset
  // may have dropped then count as lost.
  task automatic wait_quiet(input int limit_cycles);
    longint deadline;
    deadline = core_cycle + limit_cycles;
    while (!bench.sources_idle() || bench.unsettled > 0) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("no verdict for %s after %0d cycles", bench.owed(), limit_cycles));
        return;
      end
    end
    wait_cycles(64);
    bench.settle();
  endtask

  task automatic wait_verdict(input int id, input int limit_cycles);
    longint deadline;
    deadline = core_cycle + limit_cycles;
    while (bench.packets[id].state != DONE) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("no verdict for %s after %0d cycles", bench.describe(id), limit_cycles));
        return;
      end
    end
  endtask

  task automatic send(input int id);
    bench.send(id, core_cycle);
  endtask

  // Queue a packet at a given cycle, to leave its port at the next falling edge
  task automatic send_at(input int id, input longint cycle);
    while (core_cycle < cycle) @(posedge clk_core);
    send(id);
  endtask

  // Assert the core reset between edges
  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    core_in_reset = 1;
    core_resets++;
    verdict_ready = 1'b0;
    held_valid = 0;
    bench.core_reset(core_cycle);
  endtask

  task automatic core_reset_release();
    int resets;
    rst_core_n = 1'b1;
    core_in_reset = 0;
    bench.core_release($realtime);
    bench.model.clear(core_cycle, bench.slice_period);

    // Check that every port showed the flush
    resets = core_resets;
    fork
      begin
        wait_cycles(1500);
        if (core_resets == resets)
          for (int p = 0; p < PORTS; p++)
            if (bench.epoch_state[p] != 3) fail($sformatf("s%0d_axis_tready showed no flush after the core reset", p));
      end
    join_none
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #(core_period / 4.0);
    core_reset_assert();
    wait_cycles(cycles);
    #(core_period / 4.0);
    core_reset_release();
  endtask

  // Reset one port's rx domain between its edges, and release it a given
  // part of a period after an edge. tvalid falls with it, so that no beat
  // seems taken at the edge where the reset acts.
  task automatic rx_reset(input int p, input int cycles, input real phase = 0.25);
    int resets;
    @(posedge clk_rx[p]);
    #(rx_period[p] / 4.0);
    rst_rx_n[p] = 1'b0;
    tvalid[p] = 1'b0;
    bench.rx_reset(p);
    resets = core_resets;
    repeat (cycles) @(posedge clk_rx[p]);
    #(rx_period[p] * phase);
    rst_rx_n[p] = 1'b1;
    bench.rx_released(p, !core_in_reset && core_resets == resets);
  endtask

  // Release the resets and wait out the clearing walk
  task automatic start_engine();
    int busy;
    int slice;
    longint deadline;
    #20;
    checking = 1;
    #(rx_period[0] * 6);
    @(negedge hclk);
    hresetn = 1'b1;
    #0.7;
    for (int p = 0; p < PORTS; p++) begin
      rst_rx_n[p] = 1'b1;
      bench.rx_released(p, 0);
    end
    #0.9;
    rst_core_n = 1'b1;
    core_in_reset = 0;
    bench.core_release($realtime);
    bench.model.clear(core_cycle, bench.slice_period);
    wait_cycles(8);
    deadline = core_cycle + 2000;
    do begin
      read_status(busy, slice, slices);
      if (core_cycle > deadline) fail("STATUS.INIT_BUSY still set 2,000 cycles after reset");
    end while (busy && !failed);
    if (slices < 6 || slices > 10) fail($sformatf("STATUS reports %0d slices, outside 6 to 10", slices));
    bench.slices = slices;
    bench.model.slices = slices;
    note($sformatf("engine ready: %0d slices, current slice %0d", slices, slice));
  endtask

  // Compare the counters with the bench's own counts. A port counter may
  // also have taken the events that were open at a core reset's release.
  task automatic check_counters(input string when);
    logic [31:0] value;
    int low;
    int high;
    int packets;
    int stalls;
    wait_cycles(16);
    expect_register(REG_VERDICTS, bench.count_verdicts, {"VERDICTS ", when});
    expect_register(REG_DROPS, bench.count_drops, {"DROPS ", when});
    expect_register(REG_EVICTIONS, bench.count_evictions, {"EVICTIONS ", when});
    packets = 0;
    stalls = 0;
    for (int i = 0; i < 2 * PORTS; i++) begin
      ahb_read(i < PORTS ? REG_PACKETS + 4 * i : REG_STALLS + 4 * (i - PORTS), value);
      low = i < PORTS ? bench.count_packets[i] : bench.count_stalls[i - PORTS];
      high = low + (i < PORTS ? bench.open_packets[i] : bench.open_stalls[i - PORTS]);
      if (value < low || value > high)
        fail($sformatf("%s_%0d %s reads %0d, expected %s", pick(i < PORTS, "PACKETS", "STALLS"), i % PORTS, when,
                       value, low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)));
      if (i < PORTS) packets += value;
      else stalls += value;
    end
    note($sformatf("counters match %s: %0d verdicts, %0d drops, %0d evictions, %0d packets, %0d stall cycles",
                   when, bench.count_verdicts, bench.count_drops, bench.count_evictions, packets, stalls));
  endtask

  // ---------------------------------------------------------------------
  // Runs

  function automatic real watchdog_ns(string name);
    case (name)
      "duplicates", "rollover": return 80000.0;
      "workload": return 60000.0;
      default: return 40000.0;
    endcase
  endfunction

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) bench.auto_traffic[p] = 0;
  endtask

  task automatic start_traffic(input int first, input int last);
    for (int p = first; p <= last; p++) bench.auto_traffic[p] = 1;
  endtask

  task automatic wait_until_verdicts(input int count, input int limit_cycles);
    longint deadline;
    deadline = core_cycle + limit_cycles;
    while (bench.verdict_order < count) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("only %0d of %0d verdicts after %0d cycles", bench.verdict_order, count, limit_cycles));
        return;
      end
    end
  endtask

  function automatic longint verdict_distance(int first, int second);
    return bench.packets[second].verdict_cycle - bench.packets[first].verdict_cycle;
  endfunction

  // Measure the lookup rate, then idle with short slices
  task automatic run_workload();
    int first_order;
    longint first_cycle;
    int measured;
    real mpps;
    int stalls [PORTS];
    logic [31:0] rollovers_before;
    logic [31:0] rollovers_after;
    string line;

    note("workload: eight ports send one-beat packets back to back, 40% copies, m_verdict_ready high");
    note("workload: checks every verdict against the window model and the lookup rate (at least 595 per us)");
    bench.set_traffic(16, 32, 0, 40, 1);
    start_traffic(0, PORTS - 1);

    // Let the FIFOs fill, then measure
    wait_until_verdicts(400, 4000);
    first_order = bench.verdict_order;
    first_cycle = bench.last_verdict_cycle;
    for (int p = 0; p < PORTS; p++) stalls[p] = bench.count_stalls[p];
    $display("FIGURE load_start_ns %0.1f", $realtime);
    wait_cycles(5000);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    measured = bench.verdict_order - first_order;
    mpps = measured / ((bench.last_verdict_cycle - first_cycle) * core_period) * 1000.0;
    line = "workload: stalls per port while measuring:";
    for (int p = 0; p < PORTS; p++) begin
      line = {line, $sformatf(" %0d", bench.count_stalls[p] - stalls[p])};
      if (bench.count_stalls[p] == stalls[p]) fail($sformatf("port %0d never stalled, so it was not saturated", p));
    end
    note(line);
    note($sformatf("workload: %0d verdicts in %0d cycles", measured, bench.last_verdict_cycle - first_cycle));
    $display("FIGURE lookup_mpps %0.2f", mpps);
    if (mpps < 595.0) fail($sformatf("lookup rate %0.2f per us, under 595", mpps));

    stop_traffic();
    wait_quiet(4000);
    line = "workload: stall cycles per port:";
    for (int p = 0; p < PORTS; p++) line = {line, $sformatf(" %0d", bench.count_stalls[p])};
    note(line);
    check_counters("after the workload");

    // Idle with the timer and walker running
    write_period(PERIOD_MIN);
    ahb_read(REG_ROLLOVERS, rollovers_before);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(3 * PERIOD_MIN);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    ahb_read(REG_ROLLOVERS, rollovers_after);
    note($sformatf("workload: %0d rollovers in the idle stretch", rollovers_after - rollovers_before));
    if (rollovers_after - rollovers_before < 2)
      fail($sformatf("only %0d rollovers in %0d idle cycles at SLICE_PERIOD %0d",
                     rollovers_after - rollovers_before, 3 * PERIOD_MIN, PERIOD_MIN));
  endtask

  // Send copies at once, in consecutive slots and near the window's ends
  task automatic run_duplicates();
    int first;
    int second;
    int ids [16];
    int drops;
    int tries;
    longint distance;
    logic [8:0] index;
    int latency;
    int shortest;
    int longest;
    int sizes [4];
    int other;
    int swap;

    note("duplicates: a packet and its copy sent together on two ports, 16 pairs");
    for (int k = 0; k < 16; k++) begin
      ids[0] = bench.new_packet(k % PORTS, bench.rand_range(16, 300), bench.rand_range(0, 2), bench.rand_range(0, 2), 1);
      ids[1] = bench.copy_packet(ids[0], (k + 1 + k / PORTS) % PORTS, k % 3);
      if (bench.packets[ids[0]].signature != bench.packets[ids[1]].signature)
        fail("bench: a tap copy does not hash like its original");
      send(ids[0]);
      send(ids[1]);
      wait_quiet(2000);
      first = bench.packets[ids[0]].verdict_order < bench.packets[ids[1]].verdict_order ? ids[0] : ids[1];
      second = first == ids[0] ? ids[1] : ids[0];
      if (bench.packets[first].verdict[VERDICT_DROP] || !bench.packets[second].verdict[VERDICT_DROP])
        fail($sformatf("pair %0d: expected keep then drop, got %08x then %08x", k,
                       bench.packets[first].verdict, bench.packets[second].verdict));
    end

    // Queue signatures of one row behind a held verdict port, so that they
    // are granted in consecutive slots and meet the forwarded write
    note("duplicates: copies and other signatures of one row in consecutive slots");
    for (int round = 0; round < 3; round++) begin
      ready_mode = 0;
      for (int i = 0; i < 10; i++) send(bench.new_packet(7, 20, 0, 0, 1));
      wait_cycles(150);
      index = bench.rand32();
      for (int i = 0; i < 7; i++) begin
        if (round == 2 && i > 0) ids[i] = bench.copy_packet(ids[0], 0, i % 3);
        else if (i % 2 == 0) ids[i] = bench.new_packet_at(0, bench.rand_range(16, 28), bench.rand_range(0, 2), index);
        else ids[i] = bench.copy_packet(ids[i - 1], 0, 0);
      end

      // Deal the seven packets out to ports 0 to 6 in a shuffled order
      for (int i = 6; i > 0; i--) begin
        other = bench.rand_range(0, i);
        swap = ids[i];
        ids[i] = ids[other];
        ids[other] = swap;
      end
      for (int i = 0; i < 7; i++) begin
        bench.packets[ids[i]].port = i;
        send(ids[i]);
      end
      wait_cycles(150);
      ready_mode = 1;
      wait_quiet(2000);
    end

    // Send copies inside and past the window
    note($sformatf("duplicates: SLICE_PERIOD %0d, copies %0d cycles after (drop) and past %0d cycles (keep)",
                   PERIOD_MIN, 2 * PERIOD_MIN, (slices - 1) * (PERIOD_MIN + 1) + 2));
    write_period(PERIOD_MIN);
    for (tries = 0; tries < 4; tries++) begin
      ids[0] = bench.new_packet(2, bench.rand_range(40, 200), bench.rand_range(0, 2), bench.rand_range(0, 2), 1);
      ids[2] = bench.new_packet(5, bench.rand_range(40, 200), bench.rand_range(0, 2), bench.rand_range(0, 2), 1);
      send(ids[0]);
      send(ids[2]);
      wait_quiet(2000);
      ids[1] = bench.copy_packet(ids[0], 2, 0);
      ids[3] = bench.copy_packet(ids[2], 5, 0);
      fork
        send_at(ids[1], bench.packets[ids[0]].queued_cycle + 2 * PERIOD_MIN);
        send_at(ids[3], bench.packets[ids[2]].queued_cycle + (slices - 1) * (PERIOD_MIN + 1) + 2 + 8);
      join
      wait_quiet(2000);
      distance = verdict_distance(ids[2], ids[3]);
      if (!bench.packets[ids[1]].verdict[VERDICT_DROP])
        fail($sformatf("copy %0d cycles after its original was kept", verdict_distance(ids[0], ids[1])));
      if (distance > (slices - 1) * (PERIOD_MIN + 1) + 2) break;
      note($sformatf("duplicates: late copy came only %0d cycles after, again", distance));
    end
    if (tries == 4) fail("could not place a copy past the longest window");
    if (bench.packets[ids[3]].verdict[VERDICT_DROP])
      fail($sformatf("copy %0d cycles after its original was dropped", distance));
    note($sformatf("duplicates: copies at %0d cycles (drop) and %0d cycles (keep)",
                   verdict_distance(ids[0], ids[1]), distance));
    write_period(SLICE_PERIOD_RESET);

    // Time single packets in an idle engine
    shortest = 1000;
    longest = 0;
    for (int p = 0; p < PORTS; p++) begin
      wait_cycles(150);
      ids[p] = bench.new_packet(p, bench.rand_range(16, 28), 0, bench.rand_range(0, 2), 1);
      send(ids[p]);
      wait_verdict(ids[p], 500);
      latency = bench.packets[ids[p]].verdict_cycle - bench.packets[ids[p]].tlast_cycle;
      if (latency < shortest) shortest = latency;
      if (latency > longest) longest = latency;
    end
    note($sformatf("duplicates: tlast to verdict in an idle engine, %0d to %0d cycles", shortest, longest));
    if (longest > $ceil(7.0 * rx_period[0] / core_period) + 12)
      fail($sformatf("verdict %0d cycles after tlast in an idle engine, over 7 rx cycles and 12 core cycles", longest));

    // Send eight at once, distinct and then alike
    note("duplicates: eight simultaneous packets into an idle engine, each verdict exactly once");
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) ids[p] = bench.new_packet(p, bench.rand_range(16, 28), 0, bench.rand_range(0, 2), 1);
    for (int p = 0; p < PORTS; p++) send(ids[p]);
    wait_quiet(2000);
    for (int p = 0; p < PORTS; p++) begin
      if (bench.packets[ids[p]].verdict[VERDICT_DROP]) fail($sformatf("distinct packet on port %0d dropped", p));
      if (bench.packets[ids[p]].verdict_cycle - bench.packets[ids[p]].tlast_cycle > 60)
        fail($sformatf("verdict of port %0d came %0d cycles after tlast in an idle engine", p,
                       bench.packets[ids[p]].verdict_cycle - bench.packets[ids[p]].tlast_cycle));
    end
    wait_cycles(300);
    drops = bench.count_drops;
    ids[8] = bench.new_packet(0, 24, 1, 1, 1);
    for (int p = 0; p < PORTS; p++) send(p == 0 ? ids[8] : bench.copy_packet(ids[8], p, p % 3));
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) send(bench.copy_packet(ids[p], p, 0));
    wait_quiet(2000);
    if (bench.count_drops - drops != 7 + PORTS)
      fail($sformatf("expected %0d drops from eight alike and eight repeated packets, got %0d",
                     7 + PORTS, bench.count_drops - drops));
    wait_cycles(300);

    // Limit the stripped length at both ends
    note("duplicates: frames of 65,534 to 131,100 bytes with one start, and tkeep that keeps fewer bytes than the strip takes");
    void'(bench.build_frame(300, 0, 1));
    sizes = '{65534, 65535, 65600, 131100};
    drops = bench.count_drops;
    for (int i = 0; i < 4; i++) begin
      ids[i] = bench.store_packet(4 + i, sizes[i], 0, 1, -1);
      send(ids[i]);
    end
    wait_quiet(20000);
    if (bench.count_drops - drops != 2)
      fail($sformatf("%0d drops among frames whose lengths all limit to 65,535 but one", bench.count_drops - drops));
    void'(bench.build_frame(10, 2, 0));
    ids[0] = bench.store_packet(0, 18, 2, 0, -1, 32'h0003_3000);
    ids[1] = bench.store_packet(1, 18, 2, 0, -1, 32'h0003_3000);
    ids[2] = bench.store_packet(2, 20, 2, 0, -1, 32'h000F_F000);
    drops = bench.count_drops;
    for (int i = 0; i < 3; i++) begin
      send(ids[i]);
      wait_verdict(ids[i], 2000);
    end
    if (bench.count_drops - drops != 2)
      fail($sformatf("%0d drops among three frames whose stripped lengths limit to zero", bench.count_drops - drops));

    // Mix traffic on every port
    note("duplicates: mixed traffic on all ports, frames of 14 to 400 bytes, tap copies");
    bench.set_traffic(14, 400, 3, 35, 0);
    bench.traffic_hole_percent = 10;
    start_traffic(0, PORTS - 1);
    wait_cycles(3000);
    stop_traffic();
    wait_quiet(4000);
    check_counters("after the duplicates");
  endtask

  // Play a directed case file
  task automatic run_cases(input string path);
    int w;
    int frames;
    int word_count;
    int ids [2];
    int expected [2];
    int swapped [2];
    int order_first;
    int drops;
    int evictions;
    bit together;
    logic [31:0] header;
    logic [31:0] data;

    foreach (case_words[i]) case_words[i] = 32'h0;
    $readmemh(path, case_words);
    word_count = 0;
    for (int i = 0; i < CASE_WORDS; i++)
      if (case_words[i] == 32'hFFFF_FFFF) begin
        word_count = i + 1;
        break;
      end
    if (word_count == 0) begin
      fail($sformatf("case file %s is missing, empty or has no end word", path));
      return;
    end
    note($sformatf("%s: %0d words, each frame's drop and evict bits checked against the file", path, word_count));

    w = 0;
    frames = 0;
    drops = 0;
    evictions = 0;
    while (!failed) begin
      header = case_words[w];
      if (header == 32'hFFFF_FFFF) break;
      case (header[31:24])
        8'hA5: begin
          // Send one frame or a pair
          together = header[23];
          for (int k = 0; k < (together ? 2 : 1); k++) begin
            header = case_words[w];
            if (header[31:24] != 8'hA5 || header[15:0] == 0 || header[15:0] > FRAME_MAX) begin
              fail($sformatf("%s: bad frame record %08x at word %0d", path, header, w));
              return;
            end
            for (int i = 0; i < header[15:0]; i++) begin
              data = case_words[w + 1 + i / 4];
              bench.scratch[i] = data[8 * (i % 4) +: 8];
            end
            ids[k] = bench.store_packet(header[22:20], header[15:0], 0, 0, -1);
            expected[k] = header[17:16];
            swapped[k] = header[19:18];
            w += 1 + (header[15:0] + 3) / 4;
          end
          if (together && bench.packets[ids[0]].port == bench.packets[ids[1]].port)
            fail($sformatf("%s: a pair on one port near word %0d", path, w));
          for (int k = 0; k < (together ? 2 : 1); k++) send(ids[k]);
          for (int k = 0; k < (together ? 2 : 1); k++) wait_verdict(ids[k], 4000);
          order_first = !together || bench.packets[ids[0]].verdict_order < bench.packets[ids[1]].verdict_order;
          for (int k = 0; k < (together ? 2 : 1); k++) begin
            data = bench.packets[ids[k]].verdict;
            if ({data[VERDICT_EVICT], data[VERDICT_DROP]} != (order_first ? expected[k] : swapped[k]))
              fail($sformatf("%s: verdict %08x for frame %0d (%s), file expects drop %0d evict %0d%s", path,
                             data, frames + k, bench.describe(ids[k]),
                             (order_first ? expected[k] : swapped[k]) & 1, (order_first ? expected[k] : swapped[k]) >> 1,
                             pick(together, pick(order_first, " in file order", " in swapped order"), "")));
            drops += data[VERDICT_DROP];
            evictions += data[VERDICT_EVICT];
          end
          frames += together ? 2 : 1;
        end
        8'hB0: begin
          wait_rollover(3 * PERIOD_MAX);
          w++;
        end
        8'hC0: begin
          write_ctrl(header[7:0]);
          w++;
        end
        8'hD0: begin
          write_period(header[15:0]);
          w++;
        end
        default: begin
          fail($sformatf("%s: unknown record %08x at word %0d", path, header, w));
          return;
        end
      endcase
      if (w >= word_count) begin
        fail($sformatf("%s: records run past the end word", path));
        return;
      end
    end
    note($sformatf("%s: %0d frames checked, %0d drops, %0d evictions", path, frames, drops, evictions));
    wait_quiet(2000);
    check_counters({"after ", path});
  endtask

  // Reset rx domains, each case on every port
  task automatic run_rst_rx();
    int id;
    int ids [16];
    int got;
    longint taken;
    real phases [3];

    phases = '{0.1, 0.45, 0.8};

    note("rst_rx: each rx reset alone; queued signatures may be lost in order, later packets and other ports must not be");
    bench.set_traffic(14, 120, 4, 30, 0);
    start_traffic(0, PORTS - 1);
    wait_cycles(400);

    // Reset with entries queued behind a held verdict port
    for (int p = 0; p < PORTS; p++) begin
      ready_mode = 0;
      wait_cycles(250);
      note($sformatf("rst_rx: port %0d reset with %0d packets queued behind a held verdict port", p, bench.pending[p].size()));
      if (bench.pending[p].size() < 3) fail($sformatf("bench: port %0d has too few packets queued", p));
      rx_reset(p, 6);
      wait_cycles(100);
      ready_mode = 1;
      wait_cycles(250);
    end
    stop_traffic();
    wait_quiet(6000);

    // Reset an idle port with a beat waiting from the release, released at
    // three phases of its clock
    note($sformatf("rst_rx: each port reset while idle with a beat waiting; tready low %0d edges, the beat taken at the next",
                   bench.ready_low_edges()));
    for (int p = 0; p < PORTS; p++)
      foreach (phases[k]) begin
        fork
          rx_reset(p, 4 + k, phases[k]);
          begin
            wait (rst_rx_n[p] === 1'b0);
            id = bench.new_packet(p, 30, 0, 1, 1);
            send(id);
          end
        join
        if (!bench.bound_armed[p]) fail("bench: the tready bound was not armed");
        while (bench.packets[id].state < SENT) @(posedge clk_rx[p]);
        taken = bench.packets[id].first_rx - bench.rx_release[p];
        if (taken != bench.ready_low_edges() + 1 || !bench.ready_at_bound[p])
          fail($sformatf("port %0d released %0.2f of a period after an edge: the waiting beat taken at edge %0d, expected %0d",
                         p, phases[k], taken, bench.ready_low_edges() + 1));
        wait_verdict(id, 2000);
        wait_cycles(20);
      end

    // Check that an idle port's tready rises at the same edge
    for (int p = 0; p < PORTS; p++) begin
      rx_reset(p, 4, phases[p % 3]);
      repeat (bench.ready_low_edges() + 2) @(posedge clk_rx[p]);
      if (!bench.ready_at_bound[p])
        fail($sformatf("s%0d_axis_tready low at edge %0d after its rx reset with the port idle", p,
                       bench.ready_low_edges() + 1));
    end
    check_counters("after the first beats");

    // Reset just after the port's last verdict, with the FIFO just emptied
    note("rst_rx: each port reset just after its last verdict");
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 4; i++) begin
        ids[i] = bench.new_packet(p, 20, 0, 0, 1);
        send(ids[i]);
      end
      wait_verdict(ids[3], 2000);
      rx_reset(p, 4);
      id = bench.new_packet(p, 20, 0, 0, 1);
      send(id);
      wait_verdict(id, 2000);
    end

    // Reset in the middle of a packet
    note("rst_rx: each port reset in the middle of a 20-beat packet");
    for (int p = 0; p < PORTS; p++) begin
      ids[0] = bench.new_packet(p, 640, 0, 1, 1);
      send(ids[0]);
      while (bench.source_id[p] != ids[0] || bench.source_beat[p] < 5) @(posedge clk_rx[p]);
      rx_reset(p, 4);
      if (bench.packets[ids[0]].state != ABORTED) fail("bench: the packet in progress was not abandoned");
      id = bench.copy_packet(ids[0], p, 0);
      send(id);
      wait_verdict(id, 2000);
      if (bench.packets[id].verdict[VERDICT_DROP]) fail("a packet cut by an rx reset was looked up");
    end

    // Reset right after a tlast
    note("rst_rx: each port reset one rx cycle after a tlast, whose packet is then lost");
    for (int p = 0; p < PORTS; p++) begin
      ids[0] = bench.new_packet(p, 20 + 40 * (p % 2), 0, 1, 1);
      send(ids[0]);
      while (bench.packets[ids[0]].state != SENT) @(posedge clk_rx[p]);
      rx_reset(p, 4);
      if (bench.packets[ids[0]].fate != MUST_LOSE) fail("bench: the reset came too late after the tlast");
      id = bench.copy_packet(ids[0], p, 0);
      send(id);
      wait_verdict(id, 2000);
      if (bench.packets[id].verdict[VERDICT_DROP]) fail("a packet lost to an rx reset was looked up");
    end

    // Reset twice in quick succession
    note("rst_rx: each port reset twice in quick succession, then a packet");
    for (int p = 0; p < PORTS; p++) begin
      rx_reset(p, 4);
      repeat (p % 4) @(posedge clk_rx[p]);
      rx_reset(p, 4);
      id = bench.new_packet(p, 50, 1, 1, 1);
      send(id);
      wait_verdict(id, 2000);
    end
    wait_quiet(4000);

    // Reset behind a held verdict port
    note("rst_rx: port 4 reset with 14 packets sent behind a held verdict port");
    ready_mode = 0;
    for (int i = 0; i < 14; i++) begin
      ids[i] = bench.new_packet(4, 20, 0, 0, 1);
      send(ids[i]);
    end
    wait_cycles(400);
    rx_reset(4, 6);
    wait_cycles(50);
    ids[14] = bench.new_packet(4, 20, 0, 0, 1);
    ids[15] = bench.new_packet(4, 40, 0, 0, 1);
    send(ids[14]);
    send(ids[15]);
    wait_cycles(200);
    ready_mode = 1;
    wait_quiet(4000);
    got = 0;
    for (int i = 0; i < 14; i++) got += (bench.packets[ids[i]].state == DONE);
    note($sformatf("rst_rx: %0d of the 14 held packets got verdicts", got));
    if (got < 1) fail("no verdict for the signatures granted before the rx reset");

    check_counters("after the rx resets");
  endtask

  // Reset a port while its signatures wait out the clearing walk: one
  // landed at the hub, one presented behind it and one queued. None was
  // granted, so the flush must discard all three, the port's next packet
  // must get its verdict, and no copy of the three may find an entry.
  task automatic run_rst_walk();
    int ids [3];
    int other;
    int landed;
    int after;
    int latency;
    int busy;
    int slice;
    int count;
    int copies [5];
    longint release_cycle;
    real phases [4];

    phases = '{0.1, 0.35, 0.6, 0.85};
    note("rst_walk: signatures landed, presented and queued during the clearing walk, then an rx reset of their port");

    // Time lone packets, so that a wait that long after tlast leaves a signature landed
    latency = 0;
    for (int p = 0; p < PORTS; p++) begin
      ids[0] = bench.new_packet(p, 20, 0, 1, 1);
      send(ids[0]);
      wait_verdict(ids[0], 500);
      if (bench.packets[ids[0]].verdict_cycle - bench.packets[ids[0]].tlast_cycle > latency)
        latency = bench.packets[ids[0]].verdict_cycle - bench.packets[ids[0]].tlast_cycle;
      wait_cycles(20);
    end
    note($sformatf("rst_walk: tlast to verdict at most %0d cycles in an idle engine", latency));

    for (int round = 0; round < PORTS + 2; round++) begin
      automatic int p = round % PORTS;
      other = (p + 3) % PORTS;

      // Reset the core and release it at a phase of its own
      @(posedge clk_core);
      #(core_period / 4.0);
      core_reset_assert();
      wait_cycles(6);
      @(posedge clk_core);
      #(phases[round % 4] * core_period);
      core_reset_release();
      release_cycle = core_cycle;

      // Send three packets on the port and one on another, once both
      // ports' flushes have ended
      while (bench.epoch_state[p] != 3 || bench.epoch_state[other] != 3) @(posedge clk_core);
      for (int i = 0; i < 3; i++) begin
        ids[i] = bench.new_packet(p, bench.rand_range(16, 28), 0, bench.rand_range(0, 2), 1);
        send(ids[i]);
      end
      landed = bench.new_packet(other, 20, 0, 1, 1);
      send(landed);
      while (bench.packets[ids[2]].state != SENT) @(posedge clk_core);
      wait_cycles(latency);

      // Reset the port well inside the walk, or in its last cycles
      if (round < PORTS) begin
        while (core_cycle < release_cycle + 60 + 15 * round) @(posedge clk_core);
        if (core_cycle - release_cycle > 200) fail("bench: the walk may end before the rx reset's flush");
      end else begin
        while (core_cycle < release_cycle + 250 + 6 * (round - PORTS)) @(posedge clk_core);
      end
      note($sformatf("rst_walk: port %0d reset %0d cycles after the core reset's release", p, core_cycle - release_cycle));
      rx_reset(p, 4);
      if (round < PORTS) begin
        for (int i = 0; i < 3; i++) bench.set_fate(ids[i], MUST_LOSE);
        read_status(busy, slice, count);
        if (!busy) fail("bench: the clearing walk was over before the rx reset ended");
      end else begin
        for (int i = 0; i < 3; i++) bench.set_fate(ids[i], MAY_LOSE);
      end

      // Send the port's next packet, then wait for every verdict
      after = bench.new_packet(p, 20, 0, 1, 1);
      send(after);
      wait_quiet(4000);
      if (bench.packets[after].state != DONE) fail($sformatf("no verdict for the packet after port %0d's reset", p));
      if (verdict_first_edge != verdict_low_edges() + 1)
        fail($sformatf("first verdict after the core reset came at edge %0d, expected %0d with signatures landed",
                       verdict_first_edge, verdict_low_edges() + 1));

      // Look up copies: the discarded signatures were never written
      for (int i = 0; i < 3; i++) copies[i] = bench.copy_packet(ids[i], (p + 1) % PORTS, 0);
      copies[3] = bench.copy_packet(landed, (p + 5) % PORTS, 0);
      copies[4] = bench.copy_packet(after, (p + 6) % PORTS, 0);
      for (int i = 0; i < 5; i++) send(copies[i]);
      wait_quiet(2000);
      for (int i = 0; i < 3; i++)
        if (bench.packets[copies[i]].verdict[VERDICT_DROP] != (bench.packets[ids[i]].state == DONE))
          fail($sformatf("copy of %s, which %s, got verdict %08x", bench.describe(ids[i]),
                         pick(bench.packets[ids[i]].state == DONE, "got its verdict", "the rx reset discarded"),
                         bench.packets[copies[i]].verdict));
      if (round >= PORTS)
        note($sformatf("rst_walk: %0d of the three packets got verdicts",
                       (bench.packets[ids[0]].state == DONE) + (bench.packets[ids[1]].state == DONE)
                       + (bench.packets[ids[2]].state == DONE)));
      if (!bench.packets[copies[3]].verdict[VERDICT_DROP] || !bench.packets[copies[4]].verdict[VERDICT_DROP])
        fail($sformatf("copies of %s and %s, which got their verdicts, got %08x and %08x", bench.describe(landed),
                       bench.describe(after), bench.packets[copies[3]].verdict, bench.packets[copies[4]].verdict));
      check_counters($sformatf("after port %0d's reset in the walk", p));
    end
  endtask

  // Reset the core in traffic, when idle, and twice in a row
  task automatic run_rst_core();
    int first;
    int walk;
    int must;
    int may;
    int busy;
    int slice;
    int count;
    int drops;
    int ids [PORTS];
    int rows [INDEXES];
    longint release_cycle;
    longint start;

    note("rst_core: core reset in mid-traffic; flushed signatures get no verdict, later packets do");
    write_ctrl(32'h3);
    write_period(32'h250);
    bench.set_traffic(14, 600, 2, 30, 0);
    start_traffic(1, PORTS - 1);
    wait_cycles(900);
    stop_traffic();

    // Catch every port but port 0 in the middle of a long packet
    for (int p = 1; p < PORTS; p++) begin
      ids[p] = bench.new_packet(p, 1200, 0, 1, 1);
      send(ids[p]);
    end
    for (int p = 1; p < PORTS; p++)
      while (bench.source_id[p] != ids[p] || bench.source_beat[p] < 4) @(posedge clk_rx[p]);
    core_reset(40);
    release_cycle = core_cycle;

    // Send at release and during the walk
    first = bench.new_packet(0, 28, 0, 1, 1);
    send(first);
    wait_cycles(100);
    walk = bench.new_packet(7, 28, 0, 2, 1);
    send(walk);
    read_status(busy, slice, count);
    if (!busy) fail("STATUS.INIT_BUSY clear during the clearing walk");
    wait_quiet(6000);
    must = 0;
    may = 0;
    foreach (bench.packets[i]) begin
      must += bench.packets[i].fate == MUST_LOSE && bench.packets[i].state != ABORTED;
      may += bench.packets[i].fate == MAY_LOSE;
    end
    note($sformatf("rst_core: %0d packets flushed for sure, %0d that the reset may drop, %0d lost",
                   must, may, bench.count_lost));
    for (int p = 1; p < PORTS; p++)
      if (bench.packets[ids[p]].fate != MUST_LOSE)
        fail($sformatf("bench: the long packet on port %0d was not cut by the core reset", p));
    if (bench.packets[first].verdict_cycle - release_cycle < 256 || bench.packets[walk].verdict_cycle - release_cycle < 256)
      fail($sformatf("verdicts %0d and %0d cycles after release, before the 256-cycle walk could end",
                     bench.packets[first].verdict_cycle - release_cycle, bench.packets[walk].verdict_cycle - release_cycle));

    // Check the reset values
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after core reset");
    expect_register(REG_SLICE_PERIOD, SLICE_PERIOD_RESET, "SLICE_PERIOD after core reset");
    check_counters("after the core reset");

    // Fill every index over seven slices, reset, and expect keeps
    note("rst_core: a signature at every index over seven slices, a core reset, then every copy kept");
    write_period(PERIOD_MIN);
    start = core_cycle;
    for (int i = 0; i < INDEXES; i++) begin
      rows[i] = bench.new_packet_at(i % PORTS, bench.rand_range(16, 28), bench.rand_range(0, 2), i);
      send_at(rows[i], start + 7 * i);
    end
    wait_quiet(4000);
    core_reset(6);
    wait_cycles(300);
    drops = bench.count_drops;
    for (int i = 0; i < INDEXES; i++) send(bench.copy_packet(rows[i], (i + 3) % PORTS, 0));
    wait_quiet(8000);
    if (bench.count_drops != drops) fail($sformatf("%0d copies dropped after the window was cleared", bench.count_drops - drops));

    // Resume traffic
    bench.set_traffic(14, 200, 2, 30, 0);
    start_traffic(0, PORTS - 1);
    wait_cycles(600);
    stop_traffic();
    wait_quiet(6000);

    // Reset with every port idle. The FIFO pointers are not at zero then,
    // and no old entry may replay.
    note("rst_core: core reset with every port idle, then 600 cycles with no verdict");
    core_reset(6);
    wait_cycles(600);
    check_counters("after the idle core reset");

    // Overlap resets with a flush in progress
    note("rst_core: two core resets in quick succession, then an rx reset inside a core reset");
    ids[0] = bench.new_packet(0, 1200, 0, 1, 1);
    send(ids[0]);
    while (bench.source_id[0] != ids[0] || bench.source_beat[0] < 4) @(posedge clk_rx[0]);
    core_reset(6);
    wait_cycles(12);
    core_reset(6);
    wait_cycles(40);
    @(posedge clk_core);
    #(core_period / 4.0);
    core_reset_assert();
    wait_cycles(4);
    rx_reset(5, 6);
    wait_cycles(10);
    #(core_period / 4.0);
    core_reset_release();
    wait_cycles(400);
    if (bench.packets[ids[0]].fate != MUST_LOSE) fail("bench: the long packet on port 0 was not cut by the core reset");

    start_traffic(0, PORTS - 1);
    wait_cycles(400);
    stop_traffic();
    wait_quiet(6000);
    check_counters("after traffic resumed");

    // Reset under back-to-back one-beat packets, with some longer copies of
    // earlier packets among them. Only two ports send, so that their FIFOs
    // still have room and a beat transfers at every edge as the flush starts.
    note("rst_core: core resets under back-to-back one-beat packets on ports 0 and 3");
    bench.set_traffic(14, 32, 0, 30, 1);
    for (int round = 0; round < 6; round++) begin
      start_traffic(0, 0);
      start_traffic(3, 3);
      wait_cycles(60 + 5 * round);
      if (tready[0] !== 1'b1 || tready[3] !== 1'b1) fail("bench: a port's tready was low before the core reset");
      core_reset(6);
      wait_cycles(320);
      stop_traffic();
      wait_quiet(4000);
    end
    note($sformatf("rst_core: %0d packets lost to the resets under one-beat traffic", bench.count_lost));
    check_counters("after the resets under one-beat traffic");
  endtask

  // Edges of hclk after rst_core_n rises whose access still gets ERROR
  function automatic int ahb_error_edges();
    return bench.sync_edges;
  endfunction

  // Reset the AHB-Lite slave alone, and access around core resets
  task automatic run_hreset();
    logic [31:0] value;
    logic [31:0] verdicts;
    bit error;
    int waits;
    real phases [4];

    phases = '{0.1, 0.35, 0.6, 0.85};

    note("hreset: hresetn alone keeps configuration and counters; accesses in the first cycle after it");
    write_ctrl(32'h5);
    write_period(32'h300);
    bench.set_traffic(14, 100, 6, 30, 0);
    start_traffic(2, 3);
    wait_cycles(500);

    // Reset the slave and write in the first cycle after release
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      ahb_write(REG_SLICE_PERIOD, 32'h280);
    join
    bench.slice_period = 32'h280;
    bench.model.set_period(core_cycle, bench.slice_period);
    expect_register(REG_SLICE_PERIOD, 32'h280, "SLICE_PERIOD written in the first cycle after hresetn");
    expect_register(REG_CTRL, 32'h5, "CTRL after hresetn");
    stop_traffic();
    wait_quiet(4000);
    check_counters("after hresetn");

    // Read in the first cycle after release
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      ahb_read(REG_ID, value);
    join
    if (value !== ID_VALUE) fail($sformatf("ID read in the first cycle after hresetn gave %08x", value));

    // Cut a core-domain access with hresetn
    note("hreset: hresetn during a core-domain access, then reads return their own registers");
    @(negedge hclk);
    hsel = 1'b1;
    haddr = REG_VERDICTS;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    for (int i = 0; i < 3; i++) begin
      expect_register(REG_SLICE_PERIOD, 32'h280, "SLICE_PERIOD after an access cut by hresetn");
      expect_register(REG_CTRL, 32'h5, "CTRL after an access cut by hresetn");
    end

    // Reset the core under a waiting access
    note("hreset: an access waiting when rst_core_n asserts, accesses during and just after the core reset");
    fork
      ahb_transfer(0, REG_VERDICTS, 0, 3'd2, verdicts, error, waits);
      begin
        do @(posedge hclk); while (!(ahb_waiting && hreadyout === 1'b0));
        #(hclk_period / 4.0);
        core_reset_assert();
      end
    join
    if (!error) fail("an access waiting when rst_core_n asserted ended OKAY");

    // Access during the core reset
    ahb_transfer(0, REG_CTRL, 0, 3'd2, value, error, waits);
    if (!error) fail("read of CTRL during core reset ended OKAY");
    ahb_transfer(1, REG_CTRL, 32'h1, 3'd2, value, error, waits);
    if (!error) fail("write of CTRL during core reset ended OKAY");
    ahb_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID during core reset reads %08x", value));
    if (rst_core_n !== 1'b0) fail("bench: the core reset ended before the accesses");

    // Release the core reset at four hclk phases. An access sampled at the
    // last edge that must answer ERROR writes, and one at the next edge
    // reads or writes.
    note($sformatf("hreset: accesses at hclk edges %0d (ERROR) and %0d (OKAY) after rst_core_n rises, four phases",
                   ahb_error_edges(), ahb_error_edges() + 1));
    foreach (phases[k])
      for (int side = 0; side < 2; side++) begin
        if (!core_in_reset) begin
          @(posedge clk_core);
          #(core_period / 4.0);
          core_reset_assert();
          wait_cycles(6);
        end
        @(posedge hclk);
        #(phases[k] * hclk_period);
        core_reset_release();
        repeat (ahb_error_edges() - 1 + side) @(posedge hclk);
        ahb_transfer(side == 0 || k % 2 == 1, REG_SLICE_PERIOD, 32'h3C0 + k, 3'd2, value, error, waits);
        if (error != (side == 0))
          fail($sformatf("access at hclk edge %0d after rst_core_n rose %0.2f of a period after an edge ended %s",
                         ahb_error_edges() + side, phases[k], pick(error, "ERROR", "OKAY")));
        if (waits > 16) fail($sformatf("first access after the core reset took %0d wait cycles, over 16", waits));
        if (side == 1 && k % 2 == 1) begin
          bench.slice_period = 32'h3C0 + k;
          bench.model.set_period(core_cycle, bench.slice_period);
        end
        if (side == 1 && k % 2 == 0 && value !== SLICE_PERIOD_RESET)
          fail($sformatf("SLICE_PERIOD in the first access after the core reset reads %08x", value));
        expect_register(REG_SLICE_PERIOD, (side == 1 && k % 2 == 1) ? 32'h3C0 + k : SLICE_PERIOD_RESET,
                        "SLICE_PERIOD after the first access");
      end
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after core reset");
    check_counters("after the core resets");

    // Check that traffic still flows
    start_traffic(0, 3);
    wait_cycles(600);
    stop_traffic();
    wait_quiet(4000);
  endtask

  // Hold and toggle the verdict port
  task automatic run_backpressure();
    int id;
    int held;
    int stalls;
    int accepted;

    note("backpressure: one packet with m_verdict_ready low for 1,000 cycles, then exactly one transfer");
    ready_mode = 0;
    id = bench.new_packet(3, 60, 0, 1, 1);
    send(id);
    while (verdict_valid !== 1'b1) @(posedge clk_core);
    held = 0;
    repeat (1000) begin
      @(posedge clk_core);
      held += (verdict_valid === 1'b1);
    end
    if (held != 1000) fail($sformatf("m_verdict_valid fell while the verdict was held (%0d of 1000 cycles)", held));
    ready_mode = 1;
    wait_verdict(id, 50);
    wait_cycles(300);

    note("backpressure: random m_verdict_ready at 30%, 60% and 90% with traffic on every port");
    bench.set_traffic(14, 160, 3, 35, 0);
    start_traffic(0, PORTS - 1);
    ready_mode = 2;
    ready_percent = 30;
    wait_cycles(1000);
    ready_percent = 60;
    wait_cycles(1000);
    ready_percent = 90;
    wait_cycles(1000);
    stop_traffic();
    ready_mode = 1;
    wait_quiet(6000);

    note("backpressure: one-beat packets every cycle on port 2 with the verdict port held");
    bench.set_traffic(16, 32, 0, 30, 1);
    stalls = bench.count_stalls[2];
    accepted = bench.count_packets[2];
    ready_mode = 0;
    bench.auto_traffic[2] = 1;
    wait_cycles(800);
    note($sformatf("backpressure: port 2 took %0d packets and stalled %0d cycles while held",
                   bench.count_packets[2] - accepted, bench.count_stalls[2] - stalls));
    if (bench.count_stalls[2] - stalls < 100) fail("port 2 did not stall behind the held verdict port");
    ready_mode = 1;
    wait_cycles(300);
    bench.auto_traffic[2] = 0;
    wait_quiet(4000);
    check_counters("after backpressure");
  endtask

  // Check registers, counters and bypass
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] rollovers;
    bit error;
    int waits;
    int ids [8];
    longint start;
    logic [31:0] period_list [11];
    int period_read [11];
    logic [11:0] unlisted [10];

    note("registers: reset values, RW fields, clamping, unlisted offsets, hsize, counters, clear, bypass");

    // Check the reset values
    ahb_transfer(0, REG_ID, 0, 3'd2, value, error, waits);
    if (error || value !== ID_VALUE || waits != 0)
      fail($sformatf("ID reads %08x with %0d wait cycles, error %0d", value, waits, error));
    expect_register(REG_CTRL, CTRL_RESET, "CTRL at reset");
    expect_register(REG_SLICE_PERIOD, SLICE_PERIOD_RESET, "SLICE_PERIOD at reset");
    expect_register(REG_COUNTER_CLEAR, 0, "COUNTER_CLEAR");
    ahb_read(REG_STATUS, value);
    if (value[0] || value[11:8] != slices || value[7:4] >= slices || value[31:12] != 0 || value[3:1] != 0)
      fail($sformatf("STATUS reads %08x", value));
    check_counters("at reset");

    // Write the RW fields
    write_ctrl(32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h7, "CTRL after writing all ones");
    write_ctrl(32'h0);
    expect_register(REG_CTRL, 32'h0, "CTRL after writing 0");
    write_ctrl(32'h2);
    expect_register(REG_CTRL, 32'h2, "CTRL after writing 2");
    write_ctrl(32'h7);

    // Clamp SLICE_PERIOD
    period_list = '{0, 100, 511, 512, 513, 2047, 2049, 32'hFFFF, 32'h0001_0000, 32'h0080_0100, 32'hFFFF_FFFF};
    period_read = '{512, 512, 512, 512, 513, 2047, 2048, 2048, 2048, 2048, 2048};
    for (int i = 0; i < 11; i++) begin
      write_period(period_list[i]);
      expect_register(REG_SLICE_PERIOD, period_read[i], $sformatf("SLICE_PERIOD after writing %0d", period_list[i]));
    end
    write_period(1500);

    // Probe unlisted and read-only offsets
    unlisted = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      expect_register(unlisted[i], 0, $sformatf("unlisted offset %03x", unlisted[i]));
      ahb_write(unlisted[i], 32'hFFFF_FFFF);
    end
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_VERDICTS, 32'h1234);
    ahb_write(REG_PACKETS, 32'h1234);
    ahb_write(REG_STALLS + 28, 32'h1234);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CTRL, 32'h7, "CTRL after writes elsewhere");
    expect_register(REG_SLICE_PERIOD, 1500, "SLICE_PERIOD after writes elsewhere");
    check_counters("after writes to read-only registers");

    // Read right behind a write
    note("registers: transfers back to back, the read's address phase in the write's data phase");
    ahb_pair(1, REG_SLICE_PERIOD, 700, 0, REG_SLICE_PERIOD, 0, value, earlier);
    bench.set_period(core_cycle, 700);
    if (earlier !== 700) fail($sformatf("SLICE_PERIOD read right after writing 700 gives %0d", earlier));
    wait_quiet(4000);
    ahb_pair(1, REG_CTRL, 32'h5, 0, REG_CTRL, 0, value, earlier);
    bench.set_ctrl(32'h5);
    if (earlier !== 32'h5) fail($sformatf("CTRL read right after writing 5 gives %08x", earlier));
    ahb_pair(0, REG_VERDICTS, 0, 0, REG_ID, 0, value, earlier);
    if (value !== 0 || earlier !== ID_VALUE) fail($sformatf("VERDICTS then ID read back to back give %08x, %08x", value, earlier));
    ahb_pair(0, REG_ID, 0, 0, REG_SLICE_PERIOD, 0, value, earlier);
    if (value !== ID_VALUE || earlier !== 700) fail($sformatf("ID then SLICE_PERIOD read back to back give %08x, %08x", value, earlier));
    ahb_pair(1, REG_CTRL, 32'h7, 1, REG_SLICE_PERIOD, 1500, value, earlier);
    bench.set_ctrl(32'h7);
    bench.set_period(core_cycle, 1500);

    // Hold the address phase behind another slave's wait states
    note("registers: accesses held behind another slave's wait states");
    for (int waits = 0; waits < 4; waits++) begin
      ahb_after_other(waits, 1, REG_SLICE_PERIOD, 900 + waits, value);
      bench.set_period(core_cycle, 900 + waits);
      ahb_after_other(waits, 0, REG_SLICE_PERIOD, 0, value);
      if (value !== 900 + waits)
        fail($sformatf("SLICE_PERIOD written and read behind another slave reads %0d, expected %0d", value, 900 + waits));
      ahb_after_other(waits, 0, REG_ID, 0, value);
      if (value !== ID_VALUE) fail($sformatf("ID read behind another slave reads %08x", value));
    end
    write_period(1500);

    // Try other transfer sizes
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(1, REG_CTRL, 32'h0, size, value, error, waits);
      if (!error) fail($sformatf("write with hsize %0d ended OKAY", size));
      ahb_transfer(0, size[0] ? REG_ID : REG_CTRL, 0, size, value, error, waits);
      if (!error) fail($sformatf("read with hsize %0d ended OKAY", size));
    end
    expect_register(REG_CTRL, 32'h7, "CTRL after writes with a wrong hsize");

    // Count real traffic
    note("registers: counters against the bench's own counts");
    bench.set_traffic(14, 200, 2, 40, 0);
    start_traffic(0, PORTS - 1);
    wait_cycles(1500);
    stop_traffic();
    wait_quiet(4000);
    check_counters("after traffic");

    // Fill one row past four ways
    note("registers: five misses into one row of a fresh slice, then copies of the evicted and kept tags");
    write_period(PERIOD_MAX);
    for (int i = 0; i < 6; i++) ids[i] = bench.new_packet_at(i, bench.rand_range(16, 28), bench.rand_range(0, 2), 9'h0A5);
    wait_rollover(3 * PERIOD_MAX);
    for (int i = 0; i < 6; i++) begin
      send(ids[i]);
      wait_verdict(ids[i], 2000);
    end
    for (int i = 0; i < 6; i++) send(bench.copy_packet(ids[i], 7, 0));
    wait_quiet(4000);
    if (bench.count_evictions < 2) fail($sformatf("%0d evictions from six misses into one row", bench.count_evictions));
    check_counters("after evictions");

    // Count rollovers at 512 cycles
    write_period(PERIOD_MIN);
    wait_rollover(3 * PERIOD_MIN);
    ahb_read(REG_ROLLOVERS, earlier);
    start = core_cycle;
    wait_cycles(8 * PERIOD_MIN + 100);
    ahb_read(REG_ROLLOVERS, rollovers);
    note($sformatf("registers: %0d rollovers in %0d cycles", rollovers - earlier, core_cycle - start));
    if (rollovers - earlier < (core_cycle - start) / (PERIOD_MIN + 1) - 1 ||
        rollovers - earlier > (core_cycle - start) / PERIOD_MIN + 1)
      fail($sformatf("ROLLOVERS went up by %0d in %0d cycles at SLICE_PERIOD %0d",
                     rollovers - earlier, core_cycle - start, PERIOD_MIN));

    // Clear the counters
    note("registers: COUNTER_CLEAR");
    ahb_write(REG_COUNTER_CLEAR, 32'h2);
    check_counters("after writing 2 to COUNTER_CLEAR");
    ahb_write(REG_COUNTER_CLEAR, 32'h1);
    bench.clear_counts();
    ahb_read(REG_ROLLOVERS, value);
    if (value > 1) fail($sformatf("ROLLOVERS reads %0d after the clear", value));
    check_counters("after the clear");

    // Disable the engine
    note("registers: CTRL.ENABLE clear gives bypass keeps and leaves the window alone");
    write_period(PERIOD_MAX);
    for (int i = 0; i < 4; i++) begin
      ids[i] = bench.new_packet(i, bench.rand_range(16, 100), 0, 1, 1);
      send(ids[i]);
    end
    wait_quiet(2000);
    write_ctrl(32'h6);
    for (int i = 0; i < 4; i++) send(bench.copy_packet(ids[i], i + 4, 0));
    for (int i = 4; i < 8; i++) begin
      ids[i] = bench.new_packet(i, bench.rand_range(16, 100), 0, 1, 1);
      send(ids[i]);
      send(bench.copy_packet(ids[i], i - 4, 0));
    end
    wait_quiet(2000);
    if (bench.count_bypass != 12) fail($sformatf("%0d bypass verdicts, expected 12", bench.count_bypass));
    write_ctrl(32'h7);
    for (int i = 0; i < 8; i++) send(bench.copy_packet(ids[i], i, 0));
    wait_quiet(2000);
    check_counters("after the disabled stretch");
  endtask

  // Check the slice timer and the window's ends
  task automatic run_rollover();
    int busy;
    int slice;
    int count;
    longint seen [12];
    logic [31:0] earlier;
    logic [31:0] after;
    int ids [32];
    int trials;
    int dropped;
    int kept;
    longint distance;
    int guaranteed;
    int longest;
    int periods [3];
    int moved [4];
    int rows [INDEXES];
    int drops;
    longint start;

    periods = '{700, 1337, 2000};
    moved = '{531, 600, 515, 577};
    note($sformatf("rollover: SLICE_PERIOD %0d, STATUS advancing one slice a period, ROLLOVERS", PERIOD_MIN));
    write_period(PERIOD_MIN);
    wait_rollover(3 * PERIOD_MIN);
    ahb_read(REG_ROLLOVERS, earlier);
    seen[0] = core_cycle;
    for (int i = 1; i < 11; i++) begin
      wait_rollover(3 * PERIOD_MIN);
      seen[i] = core_cycle;
    end
    ahb_read(REG_ROLLOVERS, after);
    note($sformatf("rollover: 10 slices in %0d cycles, ROLLOVERS up by %0d", seen[10] - seen[0], after - earlier));
    if (seen[10] - seen[0] < 10 * PERIOD_MIN - 120 || seen[10] - seen[0] > 10 * (PERIOD_MIN + 1) + 120)
      fail($sformatf("10 rollovers took %0d cycles at SLICE_PERIOD %0d", seen[10] - seen[0], PERIOD_MIN));
    if (after - earlier < 10 || after - earlier > 11)
      fail($sformatf("ROLLOVERS went up by %0d over 10 observed rollovers", after - earlier));

    // Time periods off powers of two
    foreach (periods[k]) begin
      write_period(periods[k]);
      wait_rollover(3 * PERIOD_MAX);
      seen[0] = core_cycle;
      for (int i = 1; i <= 4; i++) begin
        wait_rollover(3 * PERIOD_MAX);
        seen[i] = core_cycle;
      end
      note($sformatf("rollover: SLICE_PERIOD %0d, 4 slices in %0d cycles", periods[k], seen[4] - seen[0]));
      if (seen[4] - seen[0] < 4 * periods[k] - 120 || seen[4] - seen[0] > 4 * (periods[k] + 1) + 120)
        fail($sformatf("4 rollovers took %0d cycles at SLICE_PERIOD %0d", seen[4] - seen[0], periods[k]));
    end
    write_period(PERIOD_MIN);

    // Send copies across rollovers
    note("rollover: copies 0.5 to 5.9 periods after their original, across rollovers, with traffic");
    bench.set_traffic(14, 100, 8, 30, 0);
    start_traffic(0, 3);
    for (int i = 0; i < 4; i++) begin
      ids[i] = bench.new_packet(4 + i, bench.rand_range(20, 200), bench.rand_range(0, 2), bench.rand_range(0, 2), 1);
      send(ids[i]);
      wait_cycles(PERIOD_MIN / 5);
    end
    wait_cycles(300);
    for (int step = 0; step < 4; step++)
      for (int i = 0; i < 4; i++) begin
        automatic int original = ids[i];
        automatic int copy = bench.copy_packet(original, 4 + i, 0);
        automatic longint when = bench.packets[original].queued_cycle + (5 + 16 * step + 2 * i) * PERIOD_MIN / 10;
        fork
          send_at(copy, when);
        join_none
      end
    wait_cycles(6 * PERIOD_MIN + 200);
    stop_traffic();
    wait_quiet(4000);
    foreach (bench.packets[i])
      if (bench.packets[i].state == DONE && bench.packets[i].port >= 4 && bench.packets[i].verdict_order > bench.packets[ids[3]].verdict_order)
        if (!bench.packets[i].verdict[VERDICT_DROP])
          fail($sformatf("copy %s kept within the guaranteed window", bench.describe(i)));

    // Aim copies just inside the guaranteed window and just past the
    // longest one. The distance is measured between verdicts.
    guaranteed = (slices - 2) * PERIOD_MIN;
    longest = (slices - 1) * (PERIOD_MIN + 1) + 2;
    note($sformatf("rollover: copies at most %0d cycles after (drop) and over %0d cycles after (keep)",
                   guaranteed, longest));
    dropped = 0;
    kept = 0;
    for (trials = 0; trials < 4 && (dropped < 3 || kept < 3); trials++) begin
      for (int i = 0; i < 8; i++) begin
        ids[i] = bench.new_packet(i, bench.rand_range(20, 60), 0, bench.rand_range(0, 2), 1);
        send(ids[i]);
        wait_cycles(PERIOD_MIN / 8 + 7);
      end
      wait_quiet(2000);
      for (int i = 0; i < 8; i++) begin
        automatic int original = ids[i];
        automatic longint when = bench.packets[original].queued_cycle + (i % 2 == 0 ? guaranteed - 6 : longest + 6);
        ids[8 + i] = bench.copy_packet(original, i, 0);
        begin
          automatic int copy = ids[8 + i];
          fork
            send_at(copy, when);
          join_none
        end
      end
      wait_cycles(longest + 400);
      wait_quiet(2000);
      for (int i = 0; i < 8; i++) begin
        distance = verdict_distance(ids[i], ids[8 + i]);
        if (i % 2 == 0 && distance <= guaranteed && distance > guaranteed - 16) begin
          dropped++;
          if (!bench.packets[ids[8 + i]].verdict[VERDICT_DROP]) fail($sformatf("copy %0d cycles after kept", distance));
        end else if (i % 2 == 1 && distance > longest && distance < longest + 16) begin
          kept++;
          if (bench.packets[ids[8 + i]].verdict[VERDICT_DROP]) fail($sformatf("copy %0d cycles after dropped", distance));
        end else begin
          note($sformatf("rollover: copy landed %0d cycles after, outside the aimed range", distance));
        end
      end
    end
    note($sformatf("rollover: %0d copies within %0d cycles of each end (%0d inside, %0d past)",
                   dropped + kept, 16, dropped, kept));
    if (dropped < 3 || kept < 3) fail("could not place enough copies near the window's ends");

    // Store a signature at every index, move SLICE_PERIOD at each of the
    // next rollovers so that the walks start at other points of the
    // traffic, and look every signature up again once its slice has been
    // retired, cleared and reused
    note($sformatf("rollover: a signature at every index, SLICE_PERIOD moved at %0d rollovers, then every copy kept",
                   slices + 2));
    write_period(PERIOD_MIN);
    wait_rollover(3 * PERIOD_MIN);
    start = core_cycle;
    for (int i = 0; i < INDEXES; i++) begin
      rows[i] = bench.new_packet_at(i % PORTS, bench.rand_range(16, 28), bench.rand_range(0, 2), i);
      send_at(rows[i], start + i);
    end
    wait_quiet(4000);
    for (int k = 0; k < slices + 2; k++) begin
      write_period(moved[k % 4]);
      wait_rollover(3 * PERIOD_MAX);
    end
    drops = bench.count_drops;
    for (int i = 0; i < INDEXES; i++) send(bench.copy_packet(rows[i], (i + 3) % PORTS, 0));
    wait_quiet(8000);
    if (bench.count_drops != drops)
      fail($sformatf("%0d copies dropped after their slices were cleared and reused", bench.count_drops - drops));
    check_counters("after the rollovers");
  endtask

  // Run the engine with test_mode high and scan_en low. Every gate is then
  // forced on and every reset synchronizer passes its reset pin straight
  // through, so the engine must behave as in mode func.
  task automatic run_test_mode();
    int ids [PORTS];
    int drops;

    note("test_mode: one packet a port, then copies from other ports");
    for (int p = 0; p < PORTS; p++) begin
      ids[p] = bench.new_packet(p, bench.rand_range(16, 200), bench.rand_range(0, 2), bench.rand_range(0, 2), 1);
      send(ids[p]);
    end
    wait_quiet(2000);
    drops = bench.count_drops;
    for (int p = 0; p < PORTS; p++) send(bench.copy_packet(ids[p], (p + 5) % PORTS, p % 3));
    wait_quiet(2000);
    if (bench.count_drops - drops != PORTS)
      fail($sformatf("%0d of %0d copies dropped in test mode", bench.count_drops - drops, PORTS));

    // Reset each domain from its pin
    note("test_mode: a core reset and an rx reset of every port under traffic");
    bench.set_traffic(14, 200, 4, 30, 0);
    start_traffic(0, PORTS - 1);
    wait_cycles(300);
    core_reset(6);
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      rx_reset(p, 4);
      wait_cycles(40);
    end
    stop_traffic();
    wait_quiet(6000);
    for (int p = 0; p < PORTS; p++) begin
      ids[p] = bench.new_packet(p, 28, 0, 1, 1);
      send(ids[p]);
    end
    wait_quiet(2000);
    check_counters("in test mode");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "duplicates": run_duplicates();
      "frames": run_cases("tests/cases/frames.hex");
      "rows": run_cases("tests/cases/rows.hex");
      "rst_rx": run_rst_rx();
      "rst_core": run_rst_core();
      "rst_walk": run_rst_walk();
      "hreset": run_hreset();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "rollover": run_rollover();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ---------------------------------------------------------------------
  // Run

  initial begin
    failed = 0;
    checking = 0;
    core_cycle = 0;
    core_in_reset = 1;
    core_resets = 0;
    slices = 8;
    ready_mode = 1;
    ready_percent = 50;
    ready_high_run = 0;
    core_reset_edges = 0;
    core_run_edges = 0;
    verdict_first_edge = 0;
    held_valid = 0;
    held_data = '0;
    ahb_busy = 0;
    ahb_request = 0;
    ahb_waiting = 0;
    other_phase = 1'b0;
    other_ready = 1'b1;
    other_waits = 0;
    bench = new();

    // Assert every reset by a falling edge before the first clock edge.
    // From a random start the reset synchronizers only clear on that edge,
    // and assertions would otherwise sample their random outputs.
    rst_core_n = 1'b1;
    for (int p = 0; p < PORTS; p++) rst_rx_n[p] = 1'b1;
    hresetn = 1'b1;
    #0.05;
    rst_core_n = 1'b0;
    for (int p = 0; p < PORTS; p++) rst_rx_n[p] = 1'b0;
    hresetn = 1'b0;
    verdict_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    test_mode = test_name == "test_mode";
    bench.sync_edges = test_mode ? 0 : 2;
    bench.core_period_ns = core_period;
    if (crc_of_text("123456789", POLY_CRC32) != 32'hCBF4_3926 ||
        crc_of_text("123456789", POLY_CRC32C) != 32'hE306_9283)
      fail("bench: CRC check values are wrong");

    fork
      begin
        #(watchdog_ns(test_name));
        fail($sformatf("watchdog: test=%s did not finish in %0.0f us", test_name, watchdog_ns(test_name) / 1000.0));
      end
    join_none

    note($sformatf("test=%s, clk_core %0.3f ns, clk_rx %0.6f to %0.6f ns, hclk %0.3f ns",
                   test_name, core_period, rx_period_of(0), rx_period_of(PORTS - 1), 2.5));
    start_engine();
    run_test(test_name);

    if (bench.error.len() > 0) fail(bench.error);
    if (!failed) begin
      note($sformatf("%0d verdicts checked, %0d lookups left open by timing, %0d packets lost to resets",
                     bench.verdict_order, bench.model.skips, bench.count_lost));
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
