// ============================================================================
// ilb_egress_buffer.sv
// Two-entry egress buffer behind the resequencer SRAMs
// ============================================================================

module ilb_egress_buffer
  import ilb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 read_issued,
  input  logic [FLIT_BITS-1:0] read_data,
  output logic                 read_allowed,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [FLIT_BITS-1:0] out_flit
);

  localparam int COPIES = 4;
  localparam int SLICE  = FLIT_BITS / COPIES;

  // The read pointer is held in four copies, one per 64-bit slice of the
  // output mux, so that no copy drives all 256 selects. keep stops synthesis
  // from merging them.
  (* keep *) logic [COPIES-1:0] read_slot_q;

  logic [FLIT_BITS-1:0] entry_q [2];
  logic [1:0]           count_q;
  logic                 write_slot_q;
  logic                 pending_q;
  logic                 full_q;

  logic                 pop;
  logic                 load;
  logic [1:0]           count_next;

  // The macro output register keeps the last word read until the next read and
  // acts as a third entry. The word moves into the ring only when a slot is
  // free at the start of the cycle, and a read is issued only when that word
  // can move on the same edge. out_ready therefore reaches the read pointer and
  // the count only, never the release loop or a 256-bit load enable.
  assign read_allowed = !(pending_q && full_q);

  assign pop  = out_valid && out_ready;
  assign load = pending_q && !full_q;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_comb begin
    count_next = count_q;
    if (load && !pop) begin
      count_next = count_q + 2'd1;
    end else if (pop && !load) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q      <= 2'd0;
      write_slot_q <= 1'b0;
      read_slot_q  <= '0;
      pending_q    <= 1'b0;
      full_q       <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      count_q      <= count_next;
      write_slot_q <= write_slot_q ^ load;
      read_slot_q  <= read_slot_q ^ {COPIES{pop}};
      pending_q    <= read_issued || (pending_q && !load);
      full_q       <= count_next == 2'd2;
      out_valid    <= count_next != 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (load && write_slot_q == slot[0]) begin
        entry_q[slot] <= read_data;
      end
    end
  end

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      out_flit[SLICE*copy +: SLICE] = entry_q[read_slot_q[copy]][SLICE*copy +: SLICE];
    end
  end

endmodule
