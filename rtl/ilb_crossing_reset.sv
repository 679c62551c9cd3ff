// ============================================================================
// ilb_crossing_reset.sv
// Reset handshake for a core clock crossing
// ============================================================================

module ilb_crossing_reset #(
  parameter int SETTLE_EDGES = 10
) (
  input  logic core_clk,
  input  logic side_clk,
  input  logic core_rst_n,
  input  logic side_rst_n,
  input  logic scan_mode,
  output logic core_side_rst_n,
  output logic side_rst_n_sync
);

  logic                    both_rst_n;
  logic                    core_request_n_q;
  logic                    core_own_rst_n;
  logic                    side_released_core;
  logic                    side_first_q;
  logic                    side_rst_n_q;
  logic [SETTLE_EDGES-2:0] settle_q;
  logic                    settled_q;

  // either port resets both sides of the crossing
  assign both_rst_n = core_rst_n & side_rst_n;

  // core side
  // The request flop clears asynchronously, so that a pulse between two
  // core_clk edges still resets the core side. A plain two-flop
  // synchronizer follows, so that every register behind it sees the
  // assertion in the same cycle.
  always_ff @(posedge core_clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      core_request_n_q <= 1'b0;
    end else begin
      core_request_n_q <= 1'b1;
    end
  end

  ilb_sync #(
    .WIDTH (1)
  ) u_core_reset (
    .clk (core_clk),
    .d   (core_request_n_q),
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

  // side
  // After a short pulse the side must not leave reset before the core
  // side's cleared pointers have crossed to it, so its synchronizer releases
  // only after SETTLE_EDGES of its own edges in reset. No side clock is
  // faster than core_clk. A longer reset has settled before it ends and is
  // released two edges after the ports rise.
  always_ff @(posedge side_clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      side_first_q <= 1'b0;
      side_rst_n_q <= 1'b0;
    end else begin
      side_first_q <= 1'b1;
      side_rst_n_q <= side_first_q & settled_q;
    end
  end

  // The count has no reset, so a side clock that first runs after the ports
  // have risen finds it in its power-up state. Settled means every stage is
  // full, which stays true in reset from any start, so a release can never be
  // followed by a fall of settled_q and a second reset.
  always_ff @(posedge side_clk) begin
    if (!side_rst_n_sync) begin
      settle_q  <= (settle_q << 1) | 1'b1;
      settled_q <= &settle_q;
    end else begin
      settle_q  <= '0;
      settled_q <= 1'b1;
    end
  end

  // held released in scan so that shift reaches every register
  assign side_rst_n_sync = side_rst_n_q | scan_mode;

endmodule
