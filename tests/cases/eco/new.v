// Synthesized netlist of the changed core, written flat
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

 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire qa;
 wire qb;
 wire qc;
 wire q1;
 wire q2;
 wire q3;

 DFF_X1 \u_core/ra[0]$_DFF_P_  (.CLK(clk),
    .D(in_a),
    .QN(qa));
 DFF_X1 \u_core/rb[0]$_DFF_P_  (.CLK(clk),
    .D(in_b),
    .QN(qb));
 DFF_X1 \u_core/rc[0]$_DFF_P_  (.CLK(clk),
    .D(in_c),
    .QN(qc));
 DFF_X1 \u_core/r1[0]$_DFF_P_  (.CLK(clk),
    .D(_03_),
    .QN(q1));
 DFF_X1 \u_core/r2[0]$_DFF_P_  (.CLK(clk),
    .D(_05_),
    .QN(q2));
 DFF_X1 \u_core/r3[0]$_DFF_P_  (.CLK(clk),
    .D(_01_),
    .QN(q3));
 AND2_X1 \u_core/_20_  (.A(qb),
    .B(qa),
    .Y(_01_));
 INV_X1 \u_core/_21_  (.A(qc),
    .Y(_02_));
 OR2_X1 \u_core/_22_  (.A(_01_),
    .B(_02_),
    .Y(_03_));
 NAND2_X1 \u_core/_23_  (.A(qc),
    .B(qa),
    .Y(_04_));
 OR2_X1 \u_core/_24_  (.A(qb),
    .B(_04_),
    .Y(_05_));
 TIELO_X1 \u_core/_25_  (.L(scan_out));
 assign out_1 = q3;
endmodule
