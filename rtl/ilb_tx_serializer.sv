// ============================================================================
// ilb_tx_serializer.sv
// Transmit FIFO reader and lane output registers
// ============================================================================

module ilb_tx_serializer
  import ilb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [63:0]                fifo_data,
  input  logic                       fifo_empty,
  input  logic [3:0]                 fifo_count,
  output logic                       fifo_read,

  output logic [LANES*LANE_BITS-1:0] lane_data,
  output logic                       underflow
);

  logic                       running_q;
  logic [1:0]                 phase_q;
  logic [LANES*LANE_BITS-1:0] lane_q;
  logic                       underflow_q;

  logic start;
  logic draining;
  logic taken;
  logic missed;

  // Idle and reset words are training fill, whose type field reads training,
  // so a receiver that frames them raises no data-loss fault.

  // Start only at a flit boundary with a whole flit waiting. After an
  // underflow the rest of the broken flit is sent as it arrives, so the next
  // start is again at word 0.
  assign start     = !running_q && (phase_q == 2'd0) && (fifo_count >= 4'd4);
  assign draining  = !running_q && (phase_q != 2'd0);
  assign fifo_read = running_q || start || draining;
  assign taken     = fifo_read && !fifo_empty;
  assign missed    = running_q && fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q   <= 1'b0;
      phase_q     <= 2'd0;
      lane_q      <= {LANES{TRAIN_FILL}};
      underflow_q <= 1'b0;
    end else begin
      running_q <= start || (running_q && !fifo_empty);
      if (taken) begin
        phase_q <= phase_q + 2'd1;
      end
      lane_q <= taken ? fifo_data : {LANES{TRAIN_FILL}};
      if (missed) begin
        underflow_q <= 1'b1;
      end
    end
  end

  assign lane_data = lane_q;
  assign underflow = underflow_q;

endmodule
