// Clock unit, trunk and four registers for the probe script
module fxs_top (clk_hi,
    clk_lo,
    scan_clk,
    rate_sel,
    test_mode,
    d,
    q);
 input clk_hi;
 input clk_lo;
 input scan_clk;
 input rate_sel;
 input test_mode;
 input d;
 output [1:0] q;

 wire rate_a;
 wire rate_b;
 wire rate_n;
 wire rate_clk;
 wire test_a;
 wire test_b;
 wire test_a_n;
 wire test_b_n;
 wire core_clk;

 TIELOx1_ASAP7_75t_R tie_low (.L(zero));
 DFFASRHQNx1_ASAP7_75t_R \u_clock.u_rate_mux.u_sync_a.q$_DFF_PN0_  (.CLK(clk_hi),
    .D(rate_sel),
    .QN(enable_rate_a_n),
    .RESETN(one),
    .SETN(one));
 DFFASRHQNx1_ASAP7_75t_R \u_clock.u_rate_mux.u_sync_b.q$_DFF_PN0_  (.CLK(clk_lo),
    .D(rate_sel),
    .QN(enable_rate_b_n),
    .RESETN(one),
    .SETN(one));
 DFFASRHQNx1_ASAP7_75t_R \u_clock.u_rate_mux.running_a$_DFF_PN0_  (.CLK(clk_hi),
    .D(enable_rate_a),
    .QN(running_rate_a_n),
    .RESETN(one),
    .SETN(one));
 DFFASRHQNx1_ASAP7_75t_R \u_clock.u_rate_mux.running_b$_DFF_PN0_  (.CLK(clk_lo),
    .D(enable_rate_b),
    .QN(running_rate_b_n),
    .RESETN(one),
    .SETN(one));
 INVx1_ASAP7_75t_R enable_rate_a_inv (.A(enable_rate_a_n),
    .Y(enable_rate_a));
 INVx1_ASAP7_75t_R enable_rate_b_inv (.A(enable_rate_b_n),
    .Y(enable_rate_b));
 ICGx4DC_ASAP7_75t_R \u_clock.u_rate_mux.u_gate_a.u_cell  (.GCLK(rate_a),
    .CLK(clk_hi),
    .ENA(enable_rate_a),
    .SE(zero));
 ICGx4DC_ASAP7_75t_R \u_clock.u_rate_mux.u_gate_b.u_cell  (.GCLK(rate_b),
    .CLK(clk_lo),
    .ENA(enable_rate_b),
    .SE(zero));
 NOR2x2_ASAP7_75t_R \u_clock.u_rate_mux.u_combine.g_nor.u_nor  (.A(rate_a),
    .B(rate_b),
    .Y(rate_n));
 INVx4_ASAP7_75t_R \u_clock.u_rate_mux.u_combine.g_nor.u_inv  (.A(rate_n),
    .Y(rate_clk));
 DFFASRHQNx1_ASAP7_75t_R \u_clock.u_test_mux.u_sync_a.q$_DFF_PN0_  (.CLK(rate_clk),
    .D(test_mode),
    .QN(enable_test_a_n),
    .RESETN(one),
    .SETN(one));
 DFFASRHQNx1_ASAP7_75t_R \u_clock.u_test_mux.u_sync_b.q$_DFF_PN0_  (.CLK(scan_clk),
    .D(test_mode),
    .QN(enable_test_b_n),
    .RESETN(one),
    .SETN(one));
 DFFASRHQNx1_ASAP7_75t_R \u_clock.u_test_mux.running_a$_DFF_PN0_  (.CLK(rate_clk),
    .D(enable_test_a),
    .QN(running_test_a_n),
    .RESETN(one),
    .SETN(one));
 DFFASRHQNx1_ASAP7_75t_R \u_clock.u_test_mux.running_b$_DFF_PN0_  (.CLK(scan_clk),
    .D(enable_test_b),
    .QN(running_test_b_n),
    .RESETN(one),
    .SETN(one));
 INVx1_ASAP7_75t_R enable_test_a_inv (.A(enable_test_a_n),
    .Y(enable_test_a));
 INVx1_ASAP7_75t_R enable_test_b_inv (.A(enable_test_b_n),
    .Y(enable_test_b));
 ICGx4DC_ASAP7_75t_R \u_clock.u_test_mux.u_gate_a.u_cell  (.GCLK(test_a),
    .CLK(rate_clk),
    .ENA(enable_test_a),
    .SE(zero));
 ICGx4DC_ASAP7_75t_R \u_clock.u_test_mux.u_gate_b.u_cell  (.GCLK(test_b),
    .CLK(scan_clk),
    .ENA(enable_test_b),
    .SE(zero));
 INVx4_ASAP7_75t_R \u_clock.u_test_mux.u_combine.g_nand.u_inv_a  (.A(test_a),
    .Y(test_a_n));
 INVx4_ASAP7_75t_R \u_clock.u_test_mux.u_combine.g_nand.u_inv_b  (.A(test_b),
    .Y(test_b_n));
 NAND2x2_ASAP7_75t_R \u_clock.u_test_mux.u_combine.g_nand.u_nand  (.A(test_a_n),
    .B(test_b_n),
    .Y(core_clk));
 INVx5_ASAP7_75t_R clktrunk_0_0 (.A(core_clk),
    .Y(clktrunk_net_0_0));
 INVx13_ASAP7_75t_R clktrunk_1_0 (.A(clktrunk_net_0_0),
    .Y(clktrunk_net_1_0));
 INVx6_ASAP7_75t_R clktrunk_2_0 (.A(clktrunk_net_1_0),
    .Y(clktrunk_net_2_0));
 INVx6_ASAP7_75t_R clktrunk_2_1 (.A(clktrunk_net_1_0),
    .Y(clktrunk_net_2_1));
 INVx11_ASAP7_75t_R clktrunk_3_0 (.A(clktrunk_net_2_0),
    .Y(clktrunk_net_3_0));
 INVx4_ASAP7_75t_R clktrunk_pair_0_a (.A(clktrunk_net_2_1),
    .Y(clktrunk_pair_net_0_a));
 INVx4_ASAP7_75t_R clktrunk_pair_0_b (.A(clktrunk_pair_net_0_a),
    .Y(clktrunk_pair_net_0_b));
 INVx11_ASAP7_75t_R clktrunk_3_1 (.A(clktrunk_pair_net_0_b),
    .Y(clktrunk_net_3_1));
 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clktrunk_net_3_0),
    .Y(clknet_0));
 DFFHQNx1_ASAP7_75t_R \u_core.r0$_DFF_P_  (.CLK(clknet_0),
    .D(d),
    .QN(r0_n));
 ICGx8DC_ASAP7_75t_R clkgate_copy_0 (.GCLK(clknet_gated_0),
    .CLK(clktrunk_net_3_1),
    .ENA(r0_n),
    .SE(zero));
 DFFHQNx1_ASAP7_75t_R \u_core.r1$_DFF_P_  (.CLK(clknet_gated_0),
    .D(d),
    .QN(r1_n));
 DFFHQNx1_ASAP7_75t_R \u_core.r2$_DFF_P_  (.CLK(clktrunk_net_3_1),
    .D(r1_n),
    .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R \u_core.r3$_DFF_P_  (.CLK(clknet_gated_0),
    .D(r0_n),
    .QN(q[1]));
 TIEHIx1_ASAP7_75t_R tie_high (.H(one));
endmodule
