// ============================================================================
// ilb_tx.sv
// Transmit path of one link partition
// ============================================================================

module ilb_tx
  import ilb_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       fifo_core_rst_n,
  input  logic                       tx_clk,
  input  logic                       tx_rst_n,
  input  logic                       scan_en,

  input  logic                       sel_valid,
  input  logic                       sel_last,
  input  logic [HALF_BITS-1:0]       sel_data,
  output logic                       sel_slot_free,
  output logic                       sel_ready,

  input  logic                       rx_trained,
  input  logic                       far_trained,
  input  logic [3:0]                 own_credit_0,
  input  logic [3:0]                 own_credit_1,
  output logic                       far_trained_clear,

  output logic [LANES*LANE_BITS-1:0] tx_lane_data,
  output logic                       fault
);

  logic                 head_valid;
  logic [FLIT_BITS-1:0] head_flit;
  logic                 head_stale;
  logic                 head_pop;
  logic                 overflow;

  logic                 fifo_write;
  logic [63:0]          fifo_write_data;
  logic                 fifo_full;
  logic [3:0]           fifo_write_count;
  logic                 fifo_read;
  logic [63:0]          fifo_read_data;
  logic                 fifo_empty;
  logic [3:0]           fifo_read_count;

  logic                 data_lost;
  logic                 underflow;
  logic                 underflow_core;

  // staging queue
  ilb_tx_staging u_staging (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (sel_valid),
    .write_last  (sel_last),
    .write_data  (sel_data),
    .pop         (head_pop),
    .sending     (sel_ready),
    .head_valid  (head_valid),
    .head_flit   (head_flit),
    .head_stale  (head_stale),
    .overflow    (overflow)
  );

  // framer
  ilb_tx_framer u_framer (
    .clk          (core_clk),
    .rst_n        (fifo_core_rst_n),
    .rx_trained   (rx_trained),
    .far_trained  (far_trained),
    .own_credit_0 (own_credit_0),
    .own_credit_1 (own_credit_1),
    .head_valid   (head_valid),
    .head_flit    (head_flit),
    .head_stale   (head_stale),
    .head_pop     (head_pop),
    .fifo_full    (fifo_full),
    .fifo_count   (fifo_write_count),
    .fifo_write   (fifo_write),
    .fifo_data    (fifo_write_data),
    .sending      (sel_ready),
    .data_lost    (data_lost)
  );

  // transmit FIFO
  ilb_async_fifo #(
    .WIDTH (64)
  ) u_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (fifo_core_rst_n),
    .wr_en    (fifo_write),
    .wr_data  (fifo_write_data),
    .wr_full  (fifo_full),
    .wr_count (fifo_write_count),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_n),
    .rd_en    (fifo_read),
    .rd_data  (fifo_read_data),
    .rd_empty (fifo_empty),
    .rd_count (fifo_read_count)
  );

  // serializer
  ilb_tx_serializer u_serializer (
    .clk        (tx_clk),
    .rst_n      (tx_rst_n),
    .fifo_data  (fifo_read_data),
    .fifo_empty (fifo_empty),
    .fifo_count (fifo_read_count),
    .fifo_read  (fifo_read),
    .lane_data  (tx_lane_data),
    .underflow  (underflow)
  );

  ilb_sync #(
    .WIDTH (1)
  ) u_underflow_sync (
    .clk (core_clk),
    .d   (underflow),
    .q   (underflow_core)
  );

  // faults and status
  assign sel_slot_free     = head_pop;
  assign far_trained_clear = !fifo_core_rst_n;
  assign fault             = overflow || data_lost || (underflow_core && fifo_core_rst_n);

endmodule
