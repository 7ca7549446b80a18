module fxs_top (clk_hi,
    rst_n,
    in_data,
    out_data);
 input clk_hi;
 input rst_n;
 input [1:0] in_data;
 output [1:0] out_data;

 DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk_hi), .D(in_data[0]), .QN(out_data[0]));
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk_hi), .D(in_data[1]), .QN(out_data[1]));
endmodule
