// Synthesized netlist in which r4 takes the AND of q, built otherwise
module core (clk, p, q);
 input clk;
 input [15:0] p;
 input [15:0] q;
 wire _10_;
 wire _11_;
 wire _12_;
 wire _13_;
 wire _14_;
 wire _15_;
 wire _16_;
 wire _17_;
 wire _20_;
 wire _21_;
 wire r4q;
 wire r5q;

 AND4_X1 \u_core/_50_  (.A(q[15]), .B(q[14]), .C(q[13]), .D(q[12]), .Y(_10_));
 AND4_X1 \u_core/_51_  (.A(q[11]), .B(q[10]), .C(q[9]), .D(q[8]), .Y(_11_));
 AND4_X1 \u_core/_52_  (.A(q[7]), .B(q[6]), .C(q[5]), .D(q[4]), .Y(_12_));
 AND4_X1 \u_core/_53_  (.A(q[3]), .B(q[2]), .C(q[1]), .D(q[0]), .Y(_13_));
 AND4_X1 \u_core/_54_  (.A(_13_), .B(_12_), .C(_11_), .D(_10_), .Y(_20_));
 AND4_X1 \u_core/_60_  (.A(q[0]), .B(q[1]), .C(q[2]), .D(q[3]), .Y(_14_));
 AND4_X1 \u_core/_61_  (.A(q[4]), .B(q[5]), .C(q[6]), .D(q[7]), .Y(_15_));
 AND4_X1 \u_core/_62_  (.A(q[8]), .B(q[9]), .C(q[10]), .D(q[11]), .Y(_16_));
 AND4_X1 \u_core/_63_  (.A(q[12]), .B(q[13]), .C(q[14]), .D(q[15]), .Y(_17_));
 AND4_X1 \u_core/_64_  (.A(_14_), .B(_15_), .C(_16_), .D(_17_), .Y(_21_));
 DFF_X1 \u_core/r4$_DFF_P_  (.CLK(clk), .D(_20_), .QN(r4q));
 DFF_X1 \u_core/r5$_DFF_P_  (.CLK(clk), .D(_21_), .QN(r5q));
endmodule
