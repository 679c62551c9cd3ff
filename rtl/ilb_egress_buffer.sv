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

  logic                 pending_q;
  logic                 spare_valid_q;
  logic [FLIT_BITS-1:0] spare_flit_q;

  logic                 pop;
  logic                 load;
  logic                 load_spare;
  logic                 out_free;

  // The macro output register keeps the last word read until the next read and
  // acts as a third entry. A read is issued only when that word can move into
  // the buffer on the same edge. This keeps out_ready out of the release loop
  // and still allows one flit per cycle.
  assign read_allowed = !(pending_q && spare_valid_q);

  // out_ready arrives late, so it steers register inputs only
  assign pop        = out_valid && out_ready;
  assign out_free   = !out_valid || pop;
  assign load       = pending_q && (!spare_valid_q || pop);
  assign load_spare = load && out_valid && (spare_valid_q == pop);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q     <= 1'b0;
      spare_valid_q <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      pending_q <= read_issued || (pending_q && !load);

      if (spare_valid_q) begin
        spare_valid_q <= !pop || load;
      end else begin
        spare_valid_q <= load_spare;
      end

      if (out_free) begin
        out_valid <= spare_valid_q || load;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (load_spare) begin
      spare_flit_q <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_valid_q) begin
        out_flit <= spare_flit_q;
      end else begin
        out_flit <= read_data;
      end
    end
  end

endmodule
