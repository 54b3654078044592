// Small routed top for the hand-off generator tests
module dedup_top (clk_core, in_a, out_b, scan_en, test_mode);
  input clk_core;
  input in_a;
  output out_b;
  input scan_en;
  input test_mode;
  wire n_in;
  wire n_clk;
  wire n_q1;
  wire n_q2;
  BUFx4_ASAP7_75t_R u_in (.A(in_a), .Y(n_in));
  BUFx4_ASAP7_75t_R u_clk (.A(clk_core), .Y(n_clk));
  DFFHQNx1_ASAP7_75t_R u_ff1 (.D(n_in), .CLK(n_clk), .QN(n_q1));
  DFFHQNx1_ASAP7_75t_R u_ff2 (.D(n_q1), .CLK(n_clk), .QN(n_q2));
  BUFx4_ASAP7_75t_R u_out (.A(n_q2), .Y(out_b));
endmodule
