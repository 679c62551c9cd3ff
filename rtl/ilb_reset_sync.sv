// ============================================================================
// ilb_reset_sync.sv
// Asynchronous assert, synchronous release reset
// ============================================================================

module ilb_reset_sync #(
  // extra clock edges by which the release is held after the second stage
  parameter int HOLD_EDGES = 0
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1_q;
  logic stage2_q;
  logic released;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The hold stages need no clear of their own: the second stage asserts the
  // output as the reset falls, and the output is released only once every
  // hold stage has taken the second stage's release.
  if (HOLD_EDGES > 0) begin : g_hold
    logic [HOLD_EDGES-1:0] hold_q;

    always_ff @(posedge clk) begin
      hold_q <= HOLD_EDGES'({hold_q, stage2_q});
    end

    assign released = stage2_q & (&hold_q);
  end else begin : g_no_hold
    assign released = stage2_q;
  end

  // held released in scan so that shift reaches every register
  assign rst_n_sync = released | scan_mode;

endmodule
