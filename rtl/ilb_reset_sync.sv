// ============================================================================
// ilb_reset_sync.sv
// Asynchronous assert, synchronous release reset
// ============================================================================

module ilb_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // held released in scan so that shift reaches every register
  assign rst_n_sync = stage2_q | scan_mode;

endmodule
