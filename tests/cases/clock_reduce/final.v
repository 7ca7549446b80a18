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

 wire trunk_0;
 wire trunk_1;
 wire enable;
 wire x_n;
 wire y_n;
 wire copy_enable;
 wire se_buffered;
 wire gated;
 wire gated_leaf;
 wire other_gated;
 wire copy_gated;

 INVx2_ASAP7_75t_R clktrunk_0_0 (.A(clk),
    .Y(trunk_0));
 INVx2_ASAP7_75t_R clktrunk_1_0 (.A(trunk_0),
    .Y(trunk_1));
 AND2x2_ASAP7_75t_R enable_and (.A(x),
    .B(y),
    .Y(enable));
 INVx1_ASAP7_75t_R x_inverter (.A(x),
    .Y(x_n));
 INVx1_ASAP7_75t_R y_inverter (.A(y),
    .Y(y_n));
 NOR2x1_ASAP7_75t_R copy_enable_nor (.A(x_n),
    .B(y_n),
    .Y(copy_enable));
 BUFx2_ASAP7_75t_R se_buffer (.A(se),
    .Y(se_buffered));
 ICGx1_ASAP7_75t_R \u_unit.u_gate.u_cell  (.CLK(trunk_1),
    .ENA(enable),
    .SE(se),
    .GCLK(gated));
 BUFx2_ASAP7_75t_R clkbuf_0_gated (.A(gated),
    .Y(gated_leaf));
 ICGx1_ASAP7_75t_R clkgate_copy_0 (.CLK(trunk_1),
    .ENA(copy_enable),
    .SE(se_buffered),
    .GCLK(copy_gated));
 ICGx1_ASAP7_75t_R \u_other.u_gate.u_cell  (.CLK(trunk_1),
    .ENA(other_enable),
    .SE(se),
    .GCLK(other_gated));
 DFFHQNx1_ASAP7_75t_R \u_unit.r0$_DFF_P_  (.CLK(gated_leaf),
    .D(d0),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R \u_unit.r1$_DFF_P_  (.CLK(copy_gated),
    .D(d1),
    .QN(q1));
 DFFHQNx1_ASAP7_75t_R \u_unit.r2$_DFF_P_  (.CLK(trunk_1),
    .D(d2),
    .QN(q2));
 DFFHQNx1_ASAP7_75t_R \u_other.r3$_DFF_P_  (.CLK(other_gated),
    .D(d3),
    .QN(q3));
endmodule
