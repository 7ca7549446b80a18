// Clocks and resets

module fxs_clock (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic rate_sel,
  input  logic test_mode,
  output logic core_clk,
  output logic core_rst_n,
  output logic output_rst_n
);

  logic rst_hi_n;
  logic rst_lo_n;
  logic rst_scan_n;
  logic rst_scan_side_n;
  logic rst_core_sync_n;
  logic rate_clk;

  // Release the reset in each input clock
  fxs_reset_sync u_rst_hi (
    .clk        (clk_hi),
    .rst_n      (rst_n),
    .rst_sync_n (rst_hi_n)
  );

  fxs_reset_sync u_rst_lo (
    .clk        (clk_lo),
    .rst_n      (rst_n),
    .rst_sync_n (rst_lo_n)
  );

  fxs_reset_sync u_rst_scan (
    .clk        (scan_clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_scan_n)
  );

  // Select the rate
  fxs_clock_mux u_rate_mux (
    .clk_a   (clk_hi),
    .clk_b   (clk_lo),
    .rst_a_n (rst_hi_n),
    .rst_b_n (rst_lo_n),
    .select  (rate_sel),
    .clk_out (rate_clk)
  );

  // Keep the scan side of the test mux out of reset in test mode
  // scan_clk then runs on to the core while rst_n is low, so that the
  // synchronous resets act. The side turns on through its own synchronizer
  // once the rate side is off, so no runt phase occurs.
  assign rst_scan_side_n = rst_scan_n | test_mode;

  // Select test or rate clock
  // The rate side resets from the port without a synchronizer. The rate mux
  // output stays stopped until two cycles after its own synchronized reset
  // releases, so this release never meets a clock edge.
  fxs_clock_mux #(
    .TREE_ROOT (1'b1)
  ) u_test_mux (
    .clk_a   (rate_clk),
    .clk_b   (scan_clk),
    .rst_a_n (rst_n),
    .rst_b_n (rst_scan_side_n),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  // Release the core two cycles after core_clk runs
  fxs_reset_sync u_rst_core (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_core_sync_n)
  );

  // Hand the port reset straight to the core in test mode
  fxs_reset_bypass u_rst_bypass (
    .bypass     (test_mode),
    .rst_n      (rst_n),
    .rst_sync_n (rst_core_sync_n),
    .rst_out_n  (core_rst_n)
  );

  // Keep a copy of the core reset for the output valid gates alone
  // It asserts at once while core_clk is already stopped, and releases with
  // the core reset. It is not bypassed in test mode, where it releases two
  // scan_clk cycles after rst_n, before any beat can reach the outputs.
  fxs_reset_sync u_rst_output (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_sync_n (output_rst_n)
  );

endmodule
