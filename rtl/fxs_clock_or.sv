// Clock combine

module fxs_clock_or #(
  parameter bit TREE_ROOT = 1'b0
) (
  input  logic a,
  input  logic b,
  output logic y
);

  if (TREE_ROOT) begin : g_nand
    logic a_n;
    logic b_n;

    // Drive the clock tree from a NAND2x2 behind an inverter on each input.
    // The layout flow copies a clock inverter out to every register that it
    // drives, so no inverter may drive the tree, and these have one load each.
    INVx4_ASAP7_75t_R u_inv_a (
      .A (a),
      .Y (a_n)
    );

    INVx4_ASAP7_75t_R u_inv_b (
      .A (b),
      .Y (b_n)
    );

    NAND2x2_ASAP7_75t_R u_nand (
      .A (a_n),
      .B (b_n),
      .Y (y)
    );
  end else begin : g_nor
    logic y_n;

    // Use a NOR2x2 and INVx4 pair instead of an OR2, which with its gate cuts
    // the low phase by about 8 ps a stage at SS. The slow NOR rise is followed
    // by a fast inverter fall, so both edges take nearly the same time.
    NOR2x2_ASAP7_75t_R u_nor (
      .A (a),
      .B (b),
      .Y (y_n)
    );

    INVx4_ASAP7_75t_R u_inv (
      .A (y_n),
      .Y (y)
    );
  end

endmodule
