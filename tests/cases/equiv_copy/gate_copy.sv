// Sixteen registers behind one clock gate

module gate_copy (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_enable,
  input  logic [15:0] d,
  output logic [15:0] q
);

  logic gated_clk;

  gate_copy_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
