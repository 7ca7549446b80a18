module gate_copy (clk, enable, test_enable, d, q);
 input clk;
 input enable;
 input test_enable;
 input [15:0] d;
 output [15:0] q;

 wire gated_clk;
 wire clkgate_copy_net_0;
 wire q_n0;
 wire q_n1;
 wire q_n2;
 wire q_n3;
 wire q_n4;
 wire q_n5;
 wire q_n6;
 wire q_n7;
 wire q_n8;
 wire q_n9;
 wire q_n10;
 wire q_n11;
 wire q_n12;
 wire q_n13;
 wire q_n14;
 wire q_n15;

 ICGx2_ASAP7_75t_R \u_gate.u_cell  (.CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk));
 ICGx2_ASAP7_75t_R clkgate_copy_0 (.CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(clkgate_copy_net_0));
 DFFHQNx1_ASAP7_75t_R \q[0]$_DFF_P_  (.CLK(gated_clk),
    .D(d[0]),
    .QN(q_n0));
 INVx1_ASAP7_75t_R q_inverter_0 (.A(q_n0),
    .Y(q[0]));
 DFFHQNx1_ASAP7_75t_R \q[1]$_DFF_P_  (.CLK(gated_clk),
    .D(d[1]),
    .QN(q_n1));
 INVx1_ASAP7_75t_R q_inverter_1 (.A(q_n1),
    .Y(q[1]));
 DFFHQNx1_ASAP7_75t_R \q[2]$_DFF_P_  (.CLK(gated_clk),
    .D(d[2]),
    .QN(q_n2));
 INVx1_ASAP7_75t_R q_inverter_2 (.A(q_n2),
    .Y(q[2]));
 DFFHQNx1_ASAP7_75t_R \q[3]$_DFF_P_  (.CLK(gated_clk),
    .D(d[3]),
    .QN(q_n3));
 INVx1_ASAP7_75t_R q_inverter_3 (.A(q_n3),
    .Y(q[3]));
 DFFHQNx1_ASAP7_75t_R \q[4]$_DFF_P_  (.CLK(gated_clk),
    .D(d[4]),
    .QN(q_n4));
 INVx1_ASAP7_75t_R q_inverter_4 (.A(q_n4),
    .Y(q[4]));
 DFFHQNx1_ASAP7_75t_R \q[5]$_DFF_P_  (.CLK(gated_clk),
    .D(d[5]),
    .QN(q_n5));
 INVx1_ASAP7_75t_R q_inverter_5 (.A(q_n5),
    .Y(q[5]));
 DFFHQNx1_ASAP7_75t_R \q[6]$_DFF_P_  (.CLK(gated_clk),
    .D(d[6]),
    .QN(q_n6));
 INVx1_ASAP7_75t_R q_inverter_6 (.A(q_n6),
    .Y(q[6]));
 DFFHQNx1_ASAP7_75t_R \q[7]$_DFF_P_  (.CLK(gated_clk),
    .D(d[7]),
    .QN(q_n7));
 INVx1_ASAP7_75t_R q_inverter_7 (.A(q_n7),
    .Y(q[7]));
 DFFHQNx1_ASAP7_75t_R \q[8]$_DFF_P_  (.CLK(clkgate_copy_net_0),
    .D(d[8]),
    .QN(q_n8));
 INVx1_ASAP7_75t_R q_inverter_8 (.A(q_n8),
    .Y(q[8]));
 DFFHQNx1_ASAP7_75t_R \q[9]$_DFF_P_  (.CLK(clkgate_copy_net_0),
    .D(d[9]),
    .QN(q_n9));
 INVx1_ASAP7_75t_R q_inverter_9 (.A(q_n9),
    .Y(q[9]));
 DFFHQNx1_ASAP7_75t_R \q[10]$_DFF_P_  (.CLK(clkgate_copy_net_0),
    .D(d[10]),
    .QN(q_n10));
 INVx1_ASAP7_75t_R q_inverter_10 (.A(q_n10),
    .Y(q[10]));
 DFFHQNx1_ASAP7_75t_R \q[11]$_DFF_P_  (.CLK(clkgate_copy_net_0),
    .D(d[11]),
    .QN(q_n11));
 INVx1_ASAP7_75t_R q_inverter_11 (.A(q_n11),
    .Y(q[11]));
 DFFHQNx1_ASAP7_75t_R \q[12]$_DFF_P_  (.CLK(clkgate_copy_net_0),
    .D(d[12]),
    .QN(q_n12));
 INVx1_ASAP7_75t_R q_inverter_12 (.A(q_n12),
    .Y(q[12]));
 DFFHQNx1_ASAP7_75t_R \q[13]$_DFF_P_  (.CLK(clkgate_copy_net_0),
    .D(d[13]),
    .QN(q_n13));
 INVx1_ASAP7_75t_R q_inverter_13 (.A(q_n13),
    .Y(q[13]));
 DFFHQNx1_ASAP7_75t_R \q[14]$_DFF_P_  (.CLK(clkgate_copy_net_0),
    .D(d[14]),
    .QN(q_n14));
 INVx1_ASAP7_75t_R q_inverter_14 (.A(q_n14),
    .Y(q[14]));
 DFFHQNx1_ASAP7_75t_R \q[15]$_DFF_P_  (.CLK(clkgate_copy_net_0),
    .D(d[15]),
    .QN(q_n15));
 INVx1_ASAP7_75t_R q_inverter_15 (.A(q_n15),
    .Y(q[15]));
endmodule
