// Control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  logic               clk_core = 1'b0;
  logic               rst_core_n = 1'b0;
  logic [7:0]         clk_rx = '0;
  logic [7:0]         rst_rx_n = '0;
  logic               hclk = 1'b0;
  logic               hresetn = 1'b0;
  logic [7:0]         tready;
  logic               m_verdict_valid;
  logic [31:0]        m_verdict_data;
  logic               hreadyout;
  logic               hresp;
  logic [31:0]        hrdata;
  logic [20:0]        scan_out;
  logic [255:0]       zero_data = '0;
  int                 errors = 0;

  // Run the clocks
  always #0.42 clk_core = ~clk_core;
  always #1.25 hclk = ~hclk;

  for (genvar port = 0; port < 8; port++) begin : g_rx_clock
    always #(1.5995 + 0.0003 * port) clk_rx[port] = ~clk_rx[port];
  end

  dedup_top dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_rx0         (clk_rx[0]),
    .clk_rx1         (clk_rx[1]),
    .clk_rx2         (clk_rx[2]),
    .clk_rx3         (clk_rx[3]),
    .clk_rx4         (clk_rx[4]),
    .clk_rx5         (clk_rx[5]),
    .clk_rx6         (clk_rx[6]),
    .clk_rx7         (clk_rx[7]),
    .rst_rx0_n       (rst_rx_n[0]),
    .rst_rx1_n       (rst_rx_n[1]),
    .rst_rx2_n       (rst_rx_n[2]),
    .rst_rx3_n       (rst_rx_n[3]),
    .rst_rx4_n       (rst_rx_n[4]),
    .rst_rx5_n       (rst_rx_n[5]),
    .rst_rx6_n       (rst_rx_n[6]),
    .rst_rx7_n       (rst_rx_n[7]),
    .s0_axis_tvalid  (1'b0), .s0_axis_tready (tready[0]), .s0_axis_tdata (zero_data), .s0_axis_tkeep ('0), .s0_axis_tlast (1'b0), .s0_axis_tuser ('0),
    .s1_axis_tvalid  (1'b0), .s1_axis_tready (tready[1]), .s1_axis_tdata (zero_data), .s1_axis_tkeep ('0), .s1_axis_tlast (1'b0), .s1_axis_tuser ('0),
    .s2_axis_tvalid  (1'b0), .s2_axis_tready (tready[2]), .s2_axis_tdata (zero_data), .s2_axis_tkeep ('0), .s2_axis_tlast (1'b0), .s2_axis_tuser ('0),
    .s3_axis_tvalid  (1'b0), .s3_axis_tready (tready[3]), .s3_axis_tdata (zero_data), .s3_axis_tkeep ('0), .s3_axis_tlast (1'b0), .s3_axis_tuser ('0),
    .s4_axis_tvalid  (1'b0), .s4_axis_tready (tready[4]), .s4_axis_tdata (zero_data), .s4_axis_tkeep ('0), .s4_axis_tlast (1'b0), .s4_axis_tuser ('0),
    .s5_axis_tvalid  (1'b0), .s5_axis_tready (tready[5]), .s5_axis_tdata (zero_data), .s5_axis_tkeep ('0), .s5_axis_tlast (1'b0), .s5_axis_tuser ('0),
    .s6_axis_tvalid  (1'b0), .s6_axis_tready (tready[6]), .s6_axis_tdata (zero_data), .s6_axis_tkeep ('0), .s6_axis_tlast (1'b0), .s6_axis_tuser ('0),
    .s7_axis_tvalid  (1'b0), .s7_axis_tready (tready[7]), .s7_axis_tdata (zero_data), .s7_axis_tkeep ('0), .s7_axis_tlast (1'b0), .s7_axis_tuser ('0),
    .m_verdict_valid (m_verdict_valid),
    .m_verdict_ready (1'b1),
    .m_verdict_data  (m_verdict_data),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (1'b0),
    .haddr           ('0),
    .htrans          (2'b00),
    .hwrite          (1'b0),
    .hsize           (3'b010),
    .hwdata          ('0),
    .hready          (1'b1),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Check one control output
  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("xcheck: %s is unknown at %0t", name, $time);
      errors++;
    end
  endtask

  // Hold every reset, release, then sample the control outputs
  initial begin
    $display("xcheck: resets held for 20 ns");
    #20;
    rst_core_n = 1'b1;
    rst_rx_n = '1;
    @(posedge hclk);
    hresetn <= 1'b1;
    $display("xcheck: resets released, sampling control outputs for 500 ns");
    repeat (600) begin
      @(negedge clk_core);
      for (int port = 0; port < 8; port++) begin
        expect_known($sformatf("s%0d_axis_tready", port), tready[port]);
      end
      expect_known("m_verdict_valid", m_verdict_valid);
      expect_known("hreadyout", hreadyout);
      expect_known("hresp", hresp);
      expect_known("scan_out", ^scan_out);
    end
    if (errors != 0) begin
      $display("xcheck: %0d unknown samples", errors);
      $error("control outputs unknown after reset");
      $finish;
    end
    $display("xcheck: every control output known after reset");
    $finish;
  end

endmodule
