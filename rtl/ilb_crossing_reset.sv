// ============================================================================
// ilb_crossing_reset.sv
// Reset handshake for a core clock crossing
// ============================================================================

module ilb_crossing_reset (
  input  logic core_clk,
  input  logic side_clk,
  input  logic core_rst_n,
  input  logic side_rst_n,
  input  logic scan_mode,
  output logic core_side_rst_n,
  output logic side_rst_n_sync
);

  logic both_rst_n;
  logic core_own_rst_n;
  logic side_released_core;

  // either port resets both sides of the crossing
  assign both_rst_n = core_rst_n & side_rst_n;

  ilb_reset_sync u_side_reset (
    .clk         (side_clk),
    .rst_n_async (both_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (side_rst_n_sync)
  );

  // The core side takes the reset through a plain two-flop synchronizer, so
  // it asserts on a core_clk edge and every register behind it sees the
  // assertion in the same cycle.
  ilb_sync #(
    .WIDTH (1)
  ) u_core_reset (
    .clk (core_clk),
    .d   (both_rst_n),
    .q   (core_own_rst_n)
  );

  // The side clock may be stopped during its reset. The core side stays in
  // reset until it sees the side released, so it never reads stale pointers.
  ilb_sync #(
    .WIDTH (1)
  ) u_side_released (
    .clk (core_clk),
    .d   (side_rst_n_sync),
    .q   (side_released_core)
  );

  assign core_side_rst_n = (core_own_rst_n & side_released_core) | scan_mode;

endmodule
