// ============================================================================
// ilb_tx_staging.sv
// Staging queue for flits from the selector
// ============================================================================

module ilb_tx_staging
  import ilb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 write_valid,
  input  logic                 write_last,
  input  logic [HALF_BITS-1:0] write_data,

  input  logic                 pop,
  input  logic                 sending,
  output logic                 head_valid,
  output logic [FLIT_BITS-1:0] head_flit,
  output logic                 head_stale,
  output logic                 overflow
);

  localparam int INDEX_BITS = $clog2(STAGING_DEPTH);

  logic [INDEX_BITS-1:0] head_q;
  logic [INDEX_BITS-1:0] tail_q;
  logic [INDEX_BITS:0]   count_q;
  logic                  drop_q;
  logic [STAGING_DEPTH-1:0] stale_q;

  logic full;
  logic write_first;
  logic write_second;
  logic drop_first;

  logic [STAGING_DEPTH-1:0] low_clock;
  logic [STAGING_DEPTH-1:0] high_clock;
  logic [HALF_BITS-1:0]     low_entry  [STAGING_DEPTH];
  logic [HALF_BITS-1:0]     high_entry [STAGING_DEPTH];

  // write control
  assign full         = (count_q == (INDEX_BITS+1)'(STAGING_DEPTH));
  assign write_first  = write_valid && !write_last && !full;
  assign drop_first   = write_valid && !write_last && full;
  assign write_second = write_valid && write_last && !drop_q;
  assign overflow     = drop_first;

  // A first half that finds the queue full is dropped together with its
  // second half, so a later free slot never holds half of one flit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else if (drop_first) begin
      drop_q <= 1'b1;
    end else if (write_valid && write_last) begin
      drop_q <= 1'b0;
    end
  end

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (write_second) begin
        tail_q <= tail_q + 1'b1;
      end
      if (pop) begin
        head_q <= head_q + 1'b1;
      end
      if (write_second && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !write_second) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // A flit that waits while the link is not sending, through training or a
  // transmit reset, holds a window total that the far die could misread as
  // new. It is marked stale and leaves with window-valid clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_q <= '0;
    end else if (!sending) begin
      stale_q <= '1;
    end else if (write_second) begin
      stale_q[tail_q] <= 1'b0;
    end
  end

  // gated entries
  for (genvar e = 0; e < STAGING_DEPTH; e++) begin : g_entry
    logic [HALF_BITS-1:0] low_q;
    logic [HALF_BITS-1:0] high_q;

    ilb_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (write_first && (tail_q == INDEX_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (low_clock[e])
    );

    ilb_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (write_second && (tail_q == INDEX_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (high_clock[e])
    );

    always_ff @(posedge low_clock[e]) begin
      low_q <= write_data;
    end

    always_ff @(posedge high_clock[e]) begin
      high_q <= write_data;
    end

    assign low_entry[e]  = low_q;
    assign high_entry[e] = high_q;
  end

  // head
  assign head_valid = (count_q != '0);
  assign head_flit  = {high_entry[head_q], low_entry[head_q]};
  assign head_stale = stale_q[head_q];

endmodule
