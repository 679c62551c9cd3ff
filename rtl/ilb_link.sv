// ============================================================================
// ilb_link.sv
// Link partition with transmit and receive paths
// ============================================================================

module ilb_link
  import ilb_pkg::*;
#(
  parameter int DESKEW_DEPTH = 6
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 tx_clk,
  input  logic                 tx_rst_n,

  input  logic                 rx_clk_0,
  input  logic                 rx_clk_1,
  input  logic                 rx_clk_2,
  input  logic                 rx_clk_3,
  input  logic                 rx_rst_n_0,
  input  logic                 rx_rst_n_1,
  input  logic                 rx_rst_n_2,
  input  logic                 rx_rst_n_3,
  input  logic [LANE_BITS-1:0] rx_data_0,
  input  logic [LANE_BITS-1:0] rx_data_1,
  input  logic [LANE_BITS-1:0] rx_data_2,
  input  logic [LANE_BITS-1:0] rx_data_3,

  output logic [LANE_BITS-1:0] tx_data_0,
  output logic [LANE_BITS-1:0] tx_data_1,
  output logic [LANE_BITS-1:0] tx_data_2,
  output logic [LANE_BITS-1:0] tx_data_3,

  input  logic                 sel_valid,
  input  logic                 sel_last,
  input  logic [HALF_BITS-1:0] sel_data,
  output logic                 sel_slot_free,
  output logic                 sel_ready,
  output logic [3:0]           sel_credit_0,
  output logic [3:0]           sel_credit_1,
  output logic                 sel_window_valid,
  output logic [2:0]           sel_window_domain,
  output logic [5:0]           sel_window_total,

  output logic [1:0]           rsq_request,
  input  logic                 rsq_grant_valid,
  input  logic                 rsq_grant_port,
  output logic                 rsq_valid,
  output logic                 rsq_last,
  output logic                 rsq_port,
  output logic [HALF_BITS-1:0] rsq_data,

  output logic                 csr_rx_trained,
  output logic                 csr_far_trained,
  output logic                 csr_fault,
  output logic [7:0]           csr_crc_errors,

  input  logic                 scan_clk,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  // left open until the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out
);

  logic                 core_clock;
  logic                 tx_clock;
  logic [LANES-1:0]     lane_clock;
  logic [LANES-1:0]     lane_clock_in;
  logic [LANES-1:0]     lane_rst_n_in;
  logic [LANE_BITS-1:0] lane_data_in [LANES];

  logic                 core_reset_n;
  logic                 tx_core_reset_n;
  logic                 tx_reset_n;
  logic [LANES-1:0]     lane_core_reset_n;
  logic [LANES-1:0]     lane_reset_n;

  // north edge inputs
  logic                 sel_valid_q;
  logic                 sel_last_q;
  logic [HALF_BITS-1:0] sel_data_q;
  logic                 rsq_grant_valid_q;
  logic                 rsq_grant_port_q;

  // transmit path
  logic                       tx_slot_free;
  logic                       tx_ready;
  logic                       tx_fault;
  logic                       far_trained_clear;
  logic [LANES*LANE_BITS-1:0] tx_lane_data;

  // receive path
  logic [1:0]           rx_request;
  logic                 rx_valid;
  logic                 rx_last;
  logic                 rx_port;
  logic [HALF_BITS-1:0] rx_half;
  logic                 rx_trained;
  logic                 far_trained;
  logic [3:0]           far_credit_0;
  logic [3:0]           far_credit_1;
  logic                 window_valid;
  logic [2:0]           window_domain;
  logic [5:0]           window_total;
  logic [3:0]           own_credit_0;
  logic [3:0]           own_credit_1;
  logic [7:0]           crc_errors;
  logic                 rx_fault;

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------

  assign lane_clock_in = {rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0};
  assign lane_rst_n_in = {rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0};
  assign lane_data_in  = '{rx_data_0, rx_data_1, rx_data_2, rx_data_3};

  ilb_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  ilb_clock_mux u_tx_clock_mux (
    .func_clk  (tx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clock)
  );

  for (genvar n = 0; n < LANES; n++) begin : g_lane_clock
    ilb_clock_mux u_rx_clock_mux (
      .func_clk  (lane_clock_in[n]),
      .scan_clk  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (lane_clock[n])
    );
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The core side of each crossing enters reset through a synchronizer, on
  // edge 2 after core_rst_n falls, or edge 3 when the fall meets edge 1's
  // setup window (ilb_crossing_reset). A fault cause of that reset is
  // registered on the edge after. The core domain is therefore held in reset
  // through edge 4, so a core reset pulse of any width never latches a fault
  // from its own crossings.
  ilb_reset_sync #(
    .HOLD_EDGES (2)
  ) u_core_reset (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_reset_n)
  );

  ilb_crossing_reset u_tx_reset (
    .core_clk        (core_clock),
    .side_clk        (tx_clock),
    .core_rst_n      (core_rst_n),
    .side_rst_n      (tx_rst_n),
    .scan_mode       (scan_mode),
    .core_side_rst_n (tx_core_reset_n),
    .side_rst_n_sync (tx_reset_n)
  );

  for (genvar n = 0; n < LANES; n++) begin : g_lane_reset
    ilb_crossing_reset u_rx_reset (
      .core_clk        (core_clock),
      .side_clk        (lane_clock[n]),
      .core_rst_n      (core_rst_n),
      .side_rst_n      (lane_rst_n_in[n]),
      .scan_mode       (scan_mode),
      .core_side_rst_n (lane_core_reset_n[n]),
      .side_rst_n_sync (lane_reset_n[n])
    );
  end

  // --------------------------------------------------------------------------
  // North edge inputs
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      sel_valid_q       <= 1'b0;
      rsq_grant_valid_q <= 1'b0;
    end else begin
      sel_valid_q       <= sel_valid;
      rsq_grant_valid_q <= rsq_grant_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    sel_last_q       <= sel_last;
    sel_data_q       <= sel_data;
    rsq_grant_port_q <= rsq_grant_port;
  end

  // --------------------------------------------------------------------------
  // Transmit and receive paths
  // --------------------------------------------------------------------------

  ilb_tx u_tx (
    .core_clk          (core_clock),
    .core_rst_n        (core_reset_n),
    .fifo_core_rst_n   (tx_core_reset_n),
    .tx_clk            (tx_clock),
    .tx_rst_n          (tx_reset_n),
    .scan_en           (scan_en),
    .sel_valid         (sel_valid_q),
    .sel_last          (sel_last_q),
    .sel_data          (sel_data_q),
    .sel_slot_free     (tx_slot_free),
    .sel_ready         (tx_ready),
    .rx_trained        (rx_trained),
    .far_trained       (far_trained),
    .own_credit_0      (own_credit_0),
    .own_credit_1      (own_credit_1),
    .far_trained_clear (far_trained_clear),
    .tx_lane_data      (tx_lane_data),
    .fault             (tx_fault)
  );

  ilb_rx #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_rx (
    .core_clk          (core_clock),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .lane_clk          (lane_clock),
    .lane_rst_n        (lane_reset_n),
    .lane_core_rst_n   (lane_core_reset_n),
    .rx_data           (lane_data_in),
    .rsq_request       (rx_request),
    .rsq_grant_valid   (rsq_grant_valid_q),
    .rsq_grant_port    (rsq_grant_port_q),
    .rsq_valid         (rx_valid),
    .rsq_last          (rx_last),
    .rsq_port          (rx_port),
    .rsq_data          (rx_half),
    .rx_trained        (rx_trained),
    .far_trained       (far_trained),
    .far_trained_clear (far_trained_clear),
    .far_credit_0      (far_credit_0),
    .far_credit_1      (far_credit_1),
    .window_valid      (window_valid),
    .window_domain     (window_domain),
    .window_total      (window_total),
    .own_credit_0      (own_credit_0),
    .own_credit_1      (own_credit_1),
    .crc_errors        (crc_errors),
    .fault             (rx_fault)
  );

  assign tx_data_0 = tx_lane_data[0*LANE_BITS +: LANE_BITS];
  assign tx_data_1 = tx_lane_data[1*LANE_BITS +: LANE_BITS];
  assign tx_data_2 = tx_lane_data[2*LANE_BITS +: LANE_BITS];
  assign tx_data_3 = tx_lane_data[3*LANE_BITS +: LANE_BITS];

  // --------------------------------------------------------------------------
  // North edge outputs
  // --------------------------------------------------------------------------

  // csr_fault stays set until core reset, whether the paths pulse or hold it
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      sel_slot_free  <= 1'b0;
      sel_ready      <= 1'b0;
      rsq_request    <= 2'b00;
      rsq_valid      <= 1'b0;
      csr_rx_trained <= 1'b0;
      csr_fault      <= 1'b0;
    end else begin
      sel_slot_free  <= tx_slot_free;
      sel_ready      <= tx_ready;
      rsq_request    <= rx_request;
      rsq_valid      <= rx_valid;
      csr_rx_trained <= rx_trained;
      csr_fault      <= csr_fault || rx_fault || tx_fault;
    end
  end

  always_ff @(posedge core_clock) begin
    rsq_last <= rx_last;
    rsq_port <= rx_port;
    rsq_data <= rx_half;
  end

  // The receive path drives these from its own registers, which serve as the
  // north edge stage.
  assign sel_credit_0      = far_credit_0;
  assign sel_credit_1      = far_credit_1;
  assign sel_window_valid  = window_valid;
  assign sel_window_domain = window_domain;
  assign sel_window_total  = window_total;
  assign csr_far_trained   = far_trained;
  assign csr_crc_errors    = crc_errors;

  // chain outputs until stitched
  assign scan_out = 4'h0;

endmodule
