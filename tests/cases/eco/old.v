// Routed netlist of the small core, as the router writes it
module core (clk,
    in_a,
    in_b,
    in_c,
    scan_en,
    scan_in,
    out_1,
    scan_out);
 input clk;
 input in_a;
 input in_b;
 input in_c;
 input scan_en;
 input scan_in;
 output out_1;
 output scan_out;

 wire qa;
 wire qb;
 wire qc;
 wire q1;
 wire q2;
 wire q3;
 wire n_and;
 wire n1;
 wire n1_hold;
 wire n2;
 wire n2_inv;
 wire net7;

 SDFF_X1 \u_core/ra[0]$_DFF_P_  (.CLK(clk),
    .D(in_a),
    .QN(qa),
    .SE(scan_en),
    .SI(scan_in));
 SDFF_X1 \u_core/rb[0]$_DFF_P_  (.CLK(clk),
    .D(in_b),
    .QN(qb),
    .SE(scan_en),
    .SI(qa));
 SDFF_X1 \u_core/rc[0]$_DFF_P_  (.CLK(clk),
    .D(in_c),
    .QN(qc),
    .SE(scan_en),
    .SI(qb));
 SDFF_X1 \u_core/r1[0]$_DFF_P_  (.CLK(clk),
    .D(n1_hold),
    .QN(q1),
    .SE(scan_en),
    .SI(qc));
 SDFF_X1 \u_core/r2[0]$_DFF_P_  (.CLK(clk),
    .D(n2_inv),
    .QN(q2),
    .SE(scan_en),
    .SI(q1));
 SDFF_X1 \u_core/r3[0]$_DFF_P_  (.CLK(clk),
    .D(n_and),
    .QN(q3),
    .SE(scan_en),
    .SI(q2));
 AND2_X1 \u_core/_10_  (.A(qa),
    .B(qb),
    .Y(n_and));
 OR2_X1 \u_core/_11_  (.A(n_and),
    .B(qc),
    .Y(n1));
 DLY_X1 hold1 (.A(n1),
    .Y(n1_hold));
 NAND2_X1 \u_core/_12_  (.A(qa),
    .B(qc),
    .Y(n2));
 INV_X1 \u_core/_13_  (.A(n2),
    .Y(n2_inv));
 BUF_X1 output1 (.A(q3),
    .Y(net7));
 assign out_1 = net7;
 assign scan_out = q3;
endmodule
