// ============================================================================
// ilb_ingress_buffer.sv
// Two-entry skid buffer at one ingress port
// ============================================================================

module ilb_ingress_buffer
  import ilb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_usable,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [FLIT_BITS-1:0] in_flit,

  output logic                 head_valid,
  input  logic                 head_ready,
  output logic [FLIT_BITS-1:0] head_flit,

  input  logic [1:0]           other_older,
  input  logic                 other_release,
  output logic [1:0]           kept,
  output logic [1:0]           head_preceding,
  output logic [2:0]           follower_domain
);

  logic [FLIT_BITS-1:0] entry_q [2];
  logic [1:0]           preceding_q [2];
  logic [1:0]           count_q;
  logic                 write_slot_q;
  logic                 read_slot_q;
  logic                 ready_q;

  logic                 accept;
  logic                 release_head;
  logic [1:0]           count_next;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // The free slot under the write pointer samples in_flit every cycle. The
  // late in_valid then reaches only the count, not a 256-bit load enable.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (ready_q && write_slot_q == slot[0]) begin
        entry_q[slot] <= in_flit;
      end
    end
  end

  assign head_valid      = (count_q != 2'd0);
  assign head_flit       = entry_q[read_slot_q];
  assign follower_domain = entry_q[!read_slot_q][HDR_DOMAIN_LSB +: 3];

  // --------------------------------------------------------------------------
  // Age against the other port
  // --------------------------------------------------------------------------

  // Each entry counts the flits at the other port that were accepted before
  // it. The count is taken on entry and falls as the other port's head leaves.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!rst_n) begin
        preceding_q[slot] <= 2'd0;
      end else if (ready_q && write_slot_q == slot[0]) begin
        preceding_q[slot] <= other_older;
      end else if (other_release && preceding_q[slot] != 2'd0) begin
        preceding_q[slot] <= preceding_q[slot] - 2'd1;
      end
    end
  end

  assign head_preceding = preceding_q[read_slot_q];

  // --------------------------------------------------------------------------
  // Pointers and ready
  // --------------------------------------------------------------------------

  assign accept       = in_valid && ready_q;
  assign release_head = head_valid && head_ready;

  always_comb begin
    count_next = count_q;
    if (accept && !release_head) begin
      count_next = count_q + 2'd1;
    end else if (release_head && !accept) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q      <= 2'd0;
      write_slot_q <= 1'b0;
      read_slot_q  <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      count_q      <= count_next;
      write_slot_q <= write_slot_q ^ accept;
      read_slot_q  <= read_slot_q ^ release_head;
      ready_q      <= link_usable && count_next != 2'd2;
    end
  end

  assign kept     = count_q - {1'b0, release_head};
  assign in_ready = ready_q;

endmodule
