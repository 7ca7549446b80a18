module top (clk, x, y, other_enable, se, d0, d1, d2, d3, q0, q1, q2, q3);
 input clk;
 input x;
 input y;
 input other_enable;
 input se;
 input d0;
 input d1;
 input d2;
 input d3;
 output q0;
 output q1;
 output q2;
 output q3;

 wire enable;
 wire gated;
 wire other_gated;

 AND2x2_ASAP7_75t_R enable_and (.A(x),
    .B(y),
    .Y(enable));
 ICGx1_ASAP7_75t_R \u_unit.u_gate.u_cell  (.CLK(clk),
    .ENA(enable),
    .SE(se),
    .GCLK(gated));
 ICGx1_ASAP7_75t_R \u_other.u_gate.u_cell  (.CLK(clk),
    .ENA(other_enable),
    .SE(se),
    .GCLK(other_gated));
 DFFHQNx1_ASAP7_75t_R \u_unit.r0$_DFF_P_  (.CLK(gated),
    .D(d0),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R \u_unit.r1$_DFF_P_  (.CLK(gated),
    .D(d1),
    .QN(q1));
 DFFHQNx1_ASAP7_75t_R \u_unit.r2$_DFF_P_  (.CLK(clk),
    .D(d2),
    .QN(q2));
 DFFHQNx1_ASAP7_75t_R \u_other.r3$_DFF_P_  (.CLK(other_gated),
    .D(d3),
    .QN(q3));
endmodule
