// ============================================================================
// ilb_rx_queue.sv
// Receive FIFOs per egress port and half-flit channel
// ============================================================================

module ilb_rx_queue
  import ilb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [FLIT_BITS-1:0] flit,
  input  logic                 flit_valid,
  input  logic                 flit_good,
  output logic [1:0]           request,
  output logic                 dropped,

  input  logic                 grant_valid,
  input  logic                 grant_port,
  output logic                 rsq_valid,
  output logic                 rsq_last,
  output logic                 rsq_port,
  output logic [HALF_BITS-1:0] rsq_data,
  output logic [3:0]           own_credit [2]
);

  localparam int          DEPTH      = RX_FIFO_DEPTH;
  localparam logic [3:0]  FULL_COUNT = 4'(DEPTH);

  logic [FLIT_BITS-1:0] entry_data [2][DEPTH];
  logic [DEPTH-1:0]     head_q [2];
  logic [DEPTH-1:0]     tail_q [2];
  logic [3:0]           count_q [2];
  logic [3:0]           count_next [2];
  logic [1:0]           nonempty_q;
  logic [1:0]           commit_q;
  logic [3:0]           own_credit_q [2];
  logic [DEPTH-1:0]     first_select [2];
  logic [DEPTH-1:0]     second_select_q [2];
  logic [1:0]           full;
  logic [1:0]           write;
  logic [1:0]           pop;
  logic                 accept;
  logic                 second_q;
  logic                 second_port_q;
  logic [HALF_BITS-1:0] half_data;

  // grant acceptance
  assign accept = grant_valid && !second_q && nonempty_q[grant_port];

  for (genvar p = 0; p < 2; p++) begin : g_port

    // The entry is written before the CRC result is known and committed a
    // cycle later. This keeps the CRC tree out of the clock gate enables and
    // the pointers, and no grant can reach the flit before the commit.
    assign full[p]    = (count_q[p] == FULL_COUNT);
    assign write[p]   = flit_valid && (flit[HDR_DOMAIN_LSB + 2] == 1'(p)) && !full[p];
    assign request[p] = write[p] && flit_good;
    assign pop[p]     = accept && (grant_port == 1'(p));

    // storage
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic                 gated_clk;
      logic [FLIT_BITS-1:0] entry_q;

      ilb_clock_gate u_gate (
        .clk         (clk),
        .enable      (write[p] && tail_q[p][e]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        entry_q <= flit;
      end

      assign entry_data[p][e] = entry_q;
    end

    // pointers and fill
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        commit_q[p] <= 1'b0;
      end else begin
        commit_q[p] <= request[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_q[p] <= DEPTH'(1);
      end else if (commit_q[p]) begin
        tail_q[p] <= {tail_q[p][DEPTH-2:0], tail_q[p][DEPTH-1]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q[p] <= DEPTH'(1);
      end else if (pop[p]) begin
        head_q[p] <= {head_q[p][DEPTH-2:0], head_q[p][DEPTH-1]};
      end
    end

    always_comb begin
      count_next[p] = count_q[p];
      if (commit_q[p] && !pop[p]) begin
        count_next[p] = count_q[p] + 4'd1;
      end else if (pop[p] && !commit_q[p]) begin
        count_next[p] = count_q[p] - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[p]    <= 4'd0;
        nonempty_q[p] <= 1'b0;
      end else begin
        count_q[p]    <= count_next[p];
        nonempty_q[p] <= (count_next[p] != 4'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        own_credit_q[p] <= 4'd0;
      end else if (pop[p]) begin
        own_credit_q[p] <= own_credit_q[p] + 4'd1;
      end
    end

    assign own_credit[p] = own_credit_q[p];

    // read selects
    assign first_select[p] = pop[p] ? head_q[p] : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_select_q[p] <= '0;
      end else begin
        second_select_q[p] <= first_select[p];
      end
    end
  end

  assign dropped = flit_valid && flit_good && full[flit[HDR_DOMAIN_LSB + 2]];

  // The first half leaves in the grant cycle and the second half in the
  // next, so one AND-OR tree over every entry serves both halves. The
  // channel is registered at the partition edge.
  always_comb begin
    half_data = '0;
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < DEPTH; e++) begin
        half_data = half_data | ({HALF_BITS{first_select[p][e]}} & entry_data[p][e][HALF_BITS-1:0]);
        half_data = half_data | ({HALF_BITS{second_select_q[p][e]}} & entry_data[p][e][FLIT_BITS-1:HALF_BITS]);
      end
    end
  end

  // second half state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q <= 1'b0;
    end else begin
      second_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      second_port_q <= grant_port;
    end
  end

  assign rsq_valid = accept || second_q;
  assign rsq_last  = second_q;
  assign rsq_port  = second_q ? second_port_q : grant_port;
  assign rsq_data  = half_data;

endmodule
