// Glitch-free clock mux

module fxs_clock_mux #(
  parameter bit TREE_ROOT = 1'b0
) (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic select,
  output logic clk_out
);

  logic request_a;
  logic request_b;
  logic enable_a;
  logic enable_b;
  logic running_a;
  logic running_b;
  logic gated_a;
  logic gated_b;

  // Request a side only after the other side is seen off
  assign request_a = ~select & ~running_b;
  assign request_b = select & ~running_a;

  // Synchronize each enable in its own clock
  fxs_sync2 u_sync_a (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (request_a),
    .q     (enable_a)
  );

  fxs_sync2 u_sync_b (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (request_b),
    .q     (enable_b)
  );

  // Report a side off one edge after its enable falls
  // The clock gate passes the high phase in which its enable falls, and
  // shuts only at the falling edge after it. A fast side that read the
  // enable itself could start inside a long high phase of a slow side, and
  // cut the low phase short.
  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      running_a <= 1'b0;
    end else begin
      running_a <= enable_a;
    end
  end

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      running_b <= 1'b0;
    end else begin
      running_b <= enable_b;
    end
  end

  // Gate each input
  fxs_clock_mux_gate u_gate_a (
    .clk       (clk_a),
    .enable    (enable_a),
    .gated_clk (gated_a)
  );

  fxs_clock_mux_gate u_gate_b (
    .clk       (clk_b),
    .enable    (enable_b),
    .gated_clk (gated_b)
  );

  // Combine
  fxs_clock_or #(
    .TREE_ROOT (TREE_ROOT)
  ) u_combine (
    .a (gated_a),
    .b (gated_b),
    .y (clk_out)
  );

endmodule
