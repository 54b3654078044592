// Routed netlist with two wide AND trees, whose outputs are rarely high
module core (clk, p, q);
 input clk;
 input [15:0] p;
 input [15:0] q;
 wire p0;
 wire p1;
 wire p2;
 wire p3;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire all_p;
 wire all_q;
 wire r4q;
 wire r5q;

 AND4_X1 \u_core/_30_  (.A(p[0]), .B(p[1]), .C(p[2]), .D(p[3]), .Y(p0));
 AND4_X1 \u_core/_31_  (.A(p[4]), .B(p[5]), .C(p[6]), .D(p[7]), .Y(p1));
 AND4_X1 \u_core/_32_  (.A(p[8]), .B(p[9]), .C(p[10]), .D(p[11]), .Y(p2));
 AND4_X1 \u_core/_33_  (.A(p[12]), .B(p[13]), .C(p[14]), .D(p[15]), .Y(p3));
 AND4_X1 \u_core/_34_  (.A(p0), .B(p1), .C(p2), .D(p3), .Y(all_p));
 AND4_X1 \u_core/_40_  (.A(q[0]), .B(q[1]), .C(q[2]), .D(q[3]), .Y(q0));
 AND4_X1 \u_core/_41_  (.A(q[4]), .B(q[5]), .C(q[6]), .D(q[7]), .Y(q1));
 AND4_X1 \u_core/_42_  (.A(q[8]), .B(q[9]), .C(q[10]), .D(q[11]), .Y(q2));
 AND4_X1 \u_core/_43_  (.A(q[12]), .B(q[13]), .C(q[14]), .D(q[15]), .Y(q3));
 AND4_X1 \u_core/_44_  (.A(q0), .B(q1), .C(q2), .D(q3), .Y(all_q));
 DFF_X1 \u_core/r4$_DFF_P_  (.CLK(clk), .D(all_p), .QN(r4q));
 DFF_X1 \u_core/r5$_DFF_P_  (.CLK(clk), .D(all_q), .QN(r5q));
endmodule
