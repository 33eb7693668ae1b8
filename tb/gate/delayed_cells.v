// Flip-flops with a delayed output
`timescale 1ns/10ps

// The kit's flip-flop models switch Q in zero time. Behind a zero-delay clock tree a flop then
// takes the new Q of a flop clocked a few buffers earlier in the same time step. The run scripts
// rename every flip-flop of the netlist to these wrappers, which add 10 ps on the outputs.

module delayed_sg13g2_dfrbpq_1 (output Q, input CLK, D, RESET_B);
  wire q;
  sg13g2_dfrbpq_1 u_cell (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.01 Q = q;
endmodule

module delayed_sg13g2_dfrbpq_2 (output Q, input CLK, D, RESET_B);
  wire q;
  sg13g2_dfrbpq_2 u_cell (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.01 Q = q;
endmodule

module delayed_sg13g2_dfrbp_1 (output Q, Q_N, input CLK, D, RESET_B);
  wire q, q_n;
  sg13g2_dfrbp_1 u_cell (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.01 Q = q;
  assign #0.01 Q_N = q_n;
endmodule

module delayed_sg13g2_dfrbp_2 (output Q, Q_N, input CLK, D, RESET_B);
  wire q, q_n;
  sg13g2_dfrbp_2 u_cell (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.01 Q = q;
  assign #0.01 Q_N = q_n;
endmodule

module delayed_sg13g2_sdfrbpq_1 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_1 u_cell (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.01 Q = q;
endmodule

module delayed_sg13g2_sdfrbpq_2 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_2 u_cell (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.01 Q = q;
endmodule

module delayed_sg13g2_sdfrbp_1 (output Q, Q_N, input CLK, D, RESET_B, SCD, SCE);
  wire q, q_n;
  sg13g2_sdfrbp_1 u_cell (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.01 Q = q;
  assign #0.01 Q_N = q_n;
endmodule

module delayed_sg13g2_sdfrbp_2 (output Q, Q_N, input CLK, D, RESET_B, SCD, SCE);
  wire q, q_n;
  sg13g2_sdfrbp_2 u_cell (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.01 Q = q;
  assign #0.01 Q_N = q_n;
endmodule

module delayed_sg13g2_sdfbbp_1 (output Q, Q_N, input CLK, D, RESET_B, SCD, SCE, SET_B);
  wire q, q_n;
  sg13g2_sdfbbp_1 u_cell (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE),
                          .SET_B(SET_B));
  assign #0.01 Q = q;
  assign #0.01 Q_N = q_n;
endmodule
