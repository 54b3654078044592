// Two scan chains on two clocks

module scan_pair (clk_a, clk_b, rst_n, enable, scan_en, test_mode, scan_in_a, scan_in_b, scan_out_a,
    scan_out_b, data_in, data_out);
 input clk_a;
 input clk_b;
 input rst_n;
 input enable;
 input scan_en;
 input test_mode;
 input scan_in_a;
 input scan_in_b;
 output scan_out_a;
 output scan_out_b;
 input [1:0] data_in;
 output data_out;

 wire se_buffered;
 wire gclk_a;
 wire clk_b_buffered;
 wire a0;
 wire a1;
 wire a2;
 wire a3;
 wire a4;
 wire b1;
 wire b2;
 wire \u_sync/meta_q_n ;
 wire \u_reset/stage_n ;

 // Scan enable and clocks
 BUFx2_ASAP7_75t_R u_se_buffer (.A(scan_en),
    .Y(se_buffered));
 ICGx2_ASAP7_75t_R \u_gate_a/u_icg  (.CLK(clk_a),
    .ENA(enable),
    .SE(test_mode),
    .GCLK(gclk_a));
 BUFx4_ASAP7_75t_R u_clock_buffer_b (.A(clk_b),
    .Y(clk_b_buffered));

 // Chain a: an ungated flop, two gated ones and an inverter between them
 BUFx2_ASAP7_75t_R scan_in_a_buffer (.A(scan_in_a),
    .Y(a0));
 SDFHx1_ASAP7_75t_R \a_q[0]$_DFF_P_  (.CLK(clk_a),
    .D(data_in[0]),
    .SE(se_buffered),
    .SI(a0),
    .QN(a1));
 SDFHx1_ASAP7_75t_L \a_q[1]$_DFF_P_  (.CLK(gclk_a),
    .D(a1),
    .SE(se_buffered),
    .SI(a1),
    .QN(a2));
 INVx1_ASAP7_75t_SL u_inverter_a (.A(a2),
    .Y(a3));
 SDFHx2_ASAP7_75t_SL \a_q[2]$_DFF_P_  (.CLK(gclk_a),
    .D(a3),
    .SE(se_buffered),
    .SI(a3),
    .QN(a4));

 // Chain b: a synchronizer's first stage, then its second, and an inverter to the output
 SDFHx1_ASAP7_75t_R \u_sync/meta_q$_DFF_P_  (.CLK(clk_b_buffered),
    .D(data_in[1]),
    .SE(se_buffered),
    .SI(scan_in_b),
    .QN(b1));
 INVx1_ASAP7_75t_R \u_sync/_1_  (.A(b1),
    .Y(\u_sync/meta_q_n ));
 SDFHx1_ASAP7_75t_R \u_sync/sync_q$_DFF_P_  (.CLK(clk_b_buffered),
    .D(\u_sync/meta_q_n ),
    .SE(se_buffered),
    .SI(b1),
    .QN(b2));
 INVx1_ASAP7_75t_R scan_out_b_inverter (.A(b2),
    .Y(scan_out_b));

 // Logic and a reset synchronizer off the chains
 XOR2x2_ASAP7_75t_R u_data (.A(a4),
    .B(b2),
    .Y(data_out));
 TIEHIx1_ASAP7_75t_R \u_reset/tie  (.H(\u_reset/stage_n ));
 DFFASRHQNx1_ASAP7_75t_R \u_reset/stage_q$_DFF_PN0_  (.CLK(clk_a),
    .D(\u_reset/stage_n ),
    .QN(),
    .RESETN(rst_n),
    .SETN(\u_reset/stage_n ));

 assign scan_out_a = a4;
endmodule
