// ============================================================================
// kerikeri_ilb.sv
// Interleave bridge top with eight link partitions
// ============================================================================

module kerikeri_ilb
  import ilb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 scan_clk,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  input  logic                 in0_valid,
  output logic                 in0_ready,
  input  logic [FLIT_BITS-1:0] in0_flit,
  input  logic                 in1_valid,
  output logic                 in1_ready,
  input  logic [FLIT_BITS-1:0] in1_flit,

  output logic                 out0_valid,
  input  logic                 out0_ready,
  output logic [FLIT_BITS-1:0] out0_flit,
  output logic                 out1_valid,
  input  logic                 out1_ready,
  output logic [FLIT_BITS-1:0] out1_flit,

  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  input  logic                 rx_clk_0,
  input  logic                 rx_clk_1,
  input  logic                 rx_clk_2,
  input  logic                 rx_clk_3,
  input  logic                 rx_clk_4,
  input  logic                 rx_clk_5,
  input  logic                 rx_clk_6,
  input  logic                 rx_clk_7,
  input  logic                 rx_clk_8,
  input  logic                 rx_clk_9,
  input  logic                 rx_clk_10,
  input  logic                 rx_clk_11,
  input  logic                 rx_clk_12,
  input  logic                 rx_clk_13,
  input  logic                 rx_clk_14,
  input  logic                 rx_clk_15,
  input  logic                 rx_clk_16,
  input  logic                 rx_clk_17,
  input  logic                 rx_clk_18,
  input  logic                 rx_clk_19,
  input  logic                 rx_clk_20,
  input  logic                 rx_clk_21,
  input  logic                 rx_clk_22,
  input  logic                 rx_clk_23,
  input  logic                 rx_clk_24,
  input  logic                 rx_clk_25,
  input  logic                 rx_clk_26,
  input  logic                 rx_clk_27,
  input  logic                 rx_clk_28,
  input  logic                 rx_clk_29,
  input  logic                 rx_clk_30,
  input  logic                 rx_clk_31,

  input  logic                 rx_rst_n_0,
  input  logic                 rx_rst_n_1,
  input  logic                 rx_rst_n_2,
  input  logic                 rx_rst_n_3,
  input  logic                 rx_rst_n_4,
  input  logic                 rx_rst_n_5,
  input  logic                 rx_rst_n_6,
  input  logic                 rx_rst_n_7,
  input  logic                 rx_rst_n_8,
  input  logic                 rx_rst_n_9,
  input  logic                 rx_rst_n_10,
  input  logic                 rx_rst_n_11,
  input  logic                 rx_rst_n_12,
  input  logic                 rx_rst_n_13,
  input  logic                 rx_rst_n_14,
  input  logic                 rx_rst_n_15,
  input  logic                 rx_rst_n_16,
  input  logic                 rx_rst_n_17,
  input  logic                 rx_rst_n_18,
  input  logic                 rx_rst_n_19,
  input  logic                 rx_rst_n_20,
  input  logic                 rx_rst_n_21,
  input  logic                 rx_rst_n_22,
  input  logic                 rx_rst_n_23,
  input  logic                 rx_rst_n_24,
  input  logic                 rx_rst_n_25,
  input  logic                 rx_rst_n_26,
  input  logic                 rx_rst_n_27,
  input  logic                 rx_rst_n_28,
  input  logic                 rx_rst_n_29,
  input  logic                 rx_rst_n_30,
  input  logic                 rx_rst_n_31,

  input  logic [LANE_BITS-1:0] rx_data_0,
  input  logic [LANE_BITS-1:0] rx_data_1,
  input  logic [LANE_BITS-1:0] rx_data_2,
  input  logic [LANE_BITS-1:0] rx_data_3,
  input  logic [LANE_BITS-1:0] rx_data_4,
  input  logic [LANE_BITS-1:0] rx_data_5,
  input  logic [LANE_BITS-1:0] rx_data_6,
  input  logic [LANE_BITS-1:0] rx_data_7,
  input  logic [LANE_BITS-1:0] rx_data_8,
  input  logic [LANE_BITS-1:0] rx_data_9,
  input  logic [LANE_BITS-1:0] rx_data_10,
  input  logic [LANE_BITS-1:0] rx_data_11,
  input  logic [LANE_BITS-1:0] rx_data_12,
  input  logic [LANE_BITS-1:0] rx_data_13,
  input  logic [LANE_BITS-1:0] rx_data_14,
  input  logic [LANE_BITS-1:0] rx_data_15,
  input  logic [LANE_BITS-1:0] rx_data_16,
  input  logic [LANE_BITS-1:0] rx_data_17,
  input  logic [LANE_BITS-1:0] rx_data_18,
  input  logic [LANE_BITS-1:0] rx_data_19,
  input  logic [LANE_BITS-1:0] rx_data_20,
  input  logic [LANE_BITS-1:0] rx_data_21,
  input  logic [LANE_BITS-1:0] rx_data_22,
  input  logic [LANE_BITS-1:0] rx_data_23,
  input  logic [LANE_BITS-1:0] rx_data_24,
  input  logic [LANE_BITS-1:0] rx_data_25,
  input  logic [LANE_BITS-1:0] rx_data_26,
  input  logic [LANE_BITS-1:0] rx_data_27,
  input  logic [LANE_BITS-1:0] rx_data_28,
  input  logic [LANE_BITS-1:0] rx_data_29,
  input  logic [LANE_BITS-1:0] rx_data_30,
  input  logic [LANE_BITS-1:0] rx_data_31,

  input  logic                 tx_clk_0,
  input  logic                 tx_clk_1,
  input  logic                 tx_clk_2,
  input  logic                 tx_clk_3,
  input  logic                 tx_clk_4,
  input  logic                 tx_clk_5,
  input  logic                 tx_clk_6,
  input  logic                 tx_clk_7,

  input  logic                 tx_rst_n_0,
  input  logic                 tx_rst_n_1,
  input  logic                 tx_rst_n_2,
  input  logic                 tx_rst_n_3,
  input  logic                 tx_rst_n_4,
  input  logic                 tx_rst_n_5,
  input  logic                 tx_rst_n_6,
  input  logic                 tx_rst_n_7,

  output logic [LANE_BITS-1:0] tx_data_0,
  output logic [LANE_BITS-1:0] tx_data_1,
  output logic [LANE_BITS-1:0] tx_data_2,
  output logic [LANE_BITS-1:0] tx_data_3,
  output logic [LANE_BITS-1:0] tx_data_4,
  output logic [LANE_BITS-1:0] tx_data_5,
  output logic [LANE_BITS-1:0] tx_data_6,
  output logic [LANE_BITS-1:0] tx_data_7,
  output logic [LANE_BITS-1:0] tx_data_8,
  output logic [LANE_BITS-1:0] tx_data_9,
  output logic [LANE_BITS-1:0] tx_data_10,
  output logic [LANE_BITS-1:0] tx_data_11,
  output logic [LANE_BITS-1:0] tx_data_12,
  output logic [LANE_BITS-1:0] tx_data_13,
  output logic [LANE_BITS-1:0] tx_data_14,
  output logic [LANE_BITS-1:0] tx_data_15,
  output logic [LANE_BITS-1:0] tx_data_16,
  output logic [LANE_BITS-1:0] tx_data_17,
  output logic [LANE_BITS-1:0] tx_data_18,
  output logic [LANE_BITS-1:0] tx_data_19,
  output logic [LANE_BITS-1:0] tx_data_20,
  output logic [LANE_BITS-1:0] tx_data_21,
  output logic [LANE_BITS-1:0] tx_data_22,
  output logic [LANE_BITS-1:0] tx_data_23,
  output logic [LANE_BITS-1:0] tx_data_24,
  output logic [LANE_BITS-1:0] tx_data_25,
  output logic [LANE_BITS-1:0] tx_data_26,
  output logic [LANE_BITS-1:0] tx_data_27,
  output logic [LANE_BITS-1:0] tx_data_28,
  output logic [LANE_BITS-1:0] tx_data_29,
  output logic [LANE_BITS-1:0] tx_data_30,
  output logic [LANE_BITS-1:0] tx_data_31
);

  // --------------------------------------------------------------------------
  // Clock roots and resets
  // --------------------------------------------------------------------------

  logic core_clock;
  logic reg_clock;
  logic core_reset_n;
  logic port_core_reset_n;
  logic port_reg_reset_n;

  ilb_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  // The partitions' scan_clk pins take core_clock, so that in shift they
  // receive scan_clk through the same spine as their core_clk pins. In func
  // they are held low.
  logic link_scan_clock;

  ilb_clock_mux u_link_scan_clock_mux (
    .func_clk  (1'b0),
    .scan_clk  (core_clock),
    .scan_mode (scan_mode),
    .clk_out   (link_scan_clock)
  );

  ilb_clock_mux u_reg_clock_mux (
    .func_clk  (reg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (reg_clock)
  );

  ilb_reset_sync u_core_reset (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_reset_n)
  );

  // Either reset clears both sides of the register handshake. The register
  // values follow core_rst_n alone. Two reg_clk edges already outlast the
  // core side's clear, so the side settles no longer than its synchronizer.
  ilb_crossing_reset #(
    .SETTLE_EDGES (2)
  ) u_reg_port_reset (
    .core_clk        (core_clock),
    .side_clk        (reg_clock),
    .core_rst_n      (core_rst_n),
    .side_rst_n      (reg_rst_n),
    .scan_mode       (scan_mode),
    .core_side_rst_n (port_core_reset_n),
    .side_rst_n_sync (port_reg_reset_n)
  );

  // --------------------------------------------------------------------------
  // Partition channels
  // --------------------------------------------------------------------------

  logic [LINKS-1:0]                sel_valid;
  logic [LINKS-1:0]                sel_last;
  logic [LINKS-1:0][HALF_BITS-1:0] sel_data;
  logic [LINKS-1:0]                sel_slot_free;
  logic [LINKS-1:0]                sel_ready;
  logic [LINKS-1:0][3:0]           sel_credit_0;
  logic [LINKS-1:0][3:0]           sel_credit_1;
  logic [LINKS-1:0]                sel_window_valid;
  logic [LINKS-1:0][2:0]           sel_window_domain;
  logic [LINKS-1:0][5:0]           sel_window_total;

  logic [LINKS-1:0][1:0]           rsq_request;
  logic [LINKS-1:0]                rsq_grant_valid;
  logic [LINKS-1:0]                rsq_grant_port;
  logic [LINKS-1:0]                rsq_valid;
  logic [LINKS-1:0]                rsq_last;
  logic [LINKS-1:0]                rsq_port;
  logic [LINKS-1:0][HALF_BITS-1:0] rsq_data;

  logic [LINKS-1:0]                csr_rx_trained;
  logic [LINKS-1:0]                csr_far_trained;
  logic [LINKS-1:0]                csr_fault;
  logic [LINKS-1:0][7:0]           csr_crc_errors;

  logic [LINKS-1:0][3:0]           link_scan_out;

  // --------------------------------------------------------------------------
  // Central registers for the receive channel and status
  // --------------------------------------------------------------------------

  logic [LINKS-1:0][1:0]           request_q;
  logic [LINKS-1:0]                xfer_valid_q;
  logic [LINKS-1:0]                xfer_last_q;
  logic [LINKS-1:0]                xfer_port_q;
  logic [LINKS-1:0][HALF_BITS-1:0] xfer_data_q;
  logic [LINKS-1:0]                rx_trained_q;
  logic [LINKS-1:0]                far_trained_q;
  logic [LINKS-1:0]                fault_q;
  logic [LINKS-1:0][7:0]           crc_errors_q;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      request_q     <= '0;
      xfer_valid_q  <= '0;
      rx_trained_q  <= '0;
      far_trained_q <= '0;
      fault_q       <= '0;
      crc_errors_q  <= '0;
    end else begin
      request_q     <= rsq_request;
      xfer_valid_q  <= rsq_valid;
      rx_trained_q  <= csr_rx_trained;
      far_trained_q <= csr_far_trained;
      fault_q       <= csr_fault;
      crc_errors_q  <= csr_crc_errors;
    end
  end

  always_ff @(posedge core_clock) begin
    xfer_last_q <= rsq_last;
    xfer_port_q <= rsq_port;
    xfer_data_q <= rsq_data;
  end

  // --------------------------------------------------------------------------
  // Transmit side
  // --------------------------------------------------------------------------

  logic [LINKS-1:0]        link_enable;
  logic                    link_usable;
  logic [1:0]              head_valid;
  logic [1:0]              head_ready;
  logic [FLIT_BITS-1:0]    head_flit [2];
  logic [1:0]              other_older [2];
  logic [1:0]              other_release;
  logic [1:0]              kept [2];
  logic [1:0]              head_preceding [2];
  logic [2:0]              follower_domain [2];
  logic [1:0]              release_valid;
  logic [1:0][2:0]         release_domain;
  logic [DOMAINS-1:0][7:0] next_sequence;
  logic [DOMAINS-1:0][5:0] outstanding;

  // Ingress port 0 counts as earlier when both ports accept in one cycle.
  always_comb begin
    other_older[0]   = kept[1];
    other_older[1]   = kept[0] + {1'b0, in0_valid && in0_ready};
    other_release[0] = head_valid[1] && head_ready[1];
    other_release[1] = head_valid[0] && head_ready[0];
  end

  ilb_ingress_buffer u_ingress_0 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .link_usable     (link_usable),
    .in_valid        (in0_valid),
    .in_ready        (in0_ready),
    .in_flit         (in0_flit),
    .head_valid      (head_valid[0]),
    .head_ready      (head_ready[0]),
    .head_flit       (head_flit[0]),
    .other_older     (other_older[0]),
    .other_release   (other_release[0]),
    .kept            (kept[0]),
    .head_preceding  (head_preceding[0]),
    .follower_domain (follower_domain[0])
  );

  ilb_ingress_buffer u_ingress_1 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .link_usable     (link_usable),
    .in_valid        (in1_valid),
    .in_ready        (in1_ready),
    .in_flit         (in1_flit),
    .head_valid      (head_valid[1]),
    .head_ready      (head_ready[1]),
    .head_flit       (head_flit[1]),
    .other_older     (other_older[1]),
    .other_release   (other_release[1]),
    .kept            (kept[1]),
    .head_preceding  (head_preceding[1]),
    .follower_domain (follower_domain[1])
  );

  ilb_selector u_selector (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .link_enable       (link_enable),
    .head_valid        (head_valid),
    .head_ready        (head_ready),
    .head_flit         (head_flit),
    .head_preceding    (head_preceding),
    .follower_domain   (follower_domain),
    .release_valid     (release_valid),
    .release_domain    (release_domain),
    .sel_valid         (sel_valid),
    .sel_last          (sel_last),
    .sel_data          (sel_data),
    .sel_slot_free     (sel_slot_free),
    .sel_ready         (sel_ready),
    .sel_credit_0      (sel_credit_0),
    .sel_credit_1      (sel_credit_1),
    .sel_window_valid  (sel_window_valid),
    .sel_window_domain (sel_window_domain),
    .sel_window_total  (sel_window_total),
    .next_sequence     (next_sequence),
    .outstanding       (outstanding)
  );

  // --------------------------------------------------------------------------
  // Receive side
  // --------------------------------------------------------------------------

  logic [1:0][3:0][7:0] head_sequence;
  logic [1:0][3:0]      head_present;
  logic [1:0][3:0]      stalled;
  logic [1:0]           protocol_error;

  // the resequencer writes every transfer without back-pressure
  ilb_rsq_arbiter u_rsq_arbiter (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .request     (request_q),
    .ready       (2'b11),
    .grant_valid (rsq_grant_valid),
    .grant_port  (rsq_grant_port)
  );

  ilb_resequencer #(
    .PORT (0)
  ) u_resequencer_0 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .xfer_valid     (xfer_valid_q),
    .xfer_last      (xfer_last_q),
    .xfer_port      (xfer_port_q),
    .xfer_data      (xfer_data_q),
    .out_valid      (out0_valid),
    .out_ready      (out0_ready),
    .out_flit       (out0_flit),
    .release_valid  (release_valid[0]),
    .release_domain (release_domain[0]),
    .head_seq       (head_sequence[0]),
    .head_present   (head_present[0]),
    .stalled        (stalled[0]),
    .protocol_error (protocol_error[0])
  );

  ilb_resequencer #(
    .PORT (1)
  ) u_resequencer_1 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .xfer_valid     (xfer_valid_q),
    .xfer_last      (xfer_last_q),
    .xfer_port      (xfer_port_q),
    .xfer_data      (xfer_data_q),
    .out_valid      (out1_valid),
    .out_ready      (out1_ready),
    .out_flit       (out1_flit),
    .release_valid  (release_valid[1]),
    .release_domain (release_domain[1]),
    .head_seq       (head_sequence[1]),
    .head_present   (head_present[1]),
    .stalled        (stalled[1]),
    .protocol_error (protocol_error[1])
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  ilb_reg_port u_reg_port (
    .reg_clk        (reg_clock),
    .reg_rst_n      (port_reg_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clock),
    .core_rst_n     (port_core_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  ilb_registers u_registers (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .rx_trained     (rx_trained_q),
    .far_trained    (far_trained_q),
    .link_fault     (fault_q),
    .crc_errors     (crc_errors_q),
    .head_sequence  (head_sequence),
    .head_present   (head_present),
    .stalled        (stalled),
    .protocol_error (protocol_error),
    .next_sequence  (next_sequence),
    .outstanding    (outstanding),
    .link_enable    (link_enable),
    .link_usable    (link_usable)
  );

  // --------------------------------------------------------------------------
  // Link partitions
  // --------------------------------------------------------------------------

  // Chain i runs through the top's own flops and then the four chains of
  // u_link_i in series. The flow stitches the top's part.

  ilb_link u_link_0 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk_0),
    .tx_rst_n          (tx_rst_n_0),
    .rx_clk_0          (rx_clk_0),
    .rx_clk_1          (rx_clk_1),
    .rx_clk_2          (rx_clk_2),
    .rx_clk_3          (rx_clk_3),
    .rx_rst_n_0        (rx_rst_n_0),
    .rx_rst_n_1        (rx_rst_n_1),
    .rx_rst_n_2        (rx_rst_n_2),
    .rx_rst_n_3        (rx_rst_n_3),
    .rx_data_0         (rx_data_0),
    .rx_data_1         (rx_data_1),
    .rx_data_2         (rx_data_2),
    .rx_data_3         (rx_data_3),
    .tx_data_0         (tx_data_0),
    .tx_data_1         (tx_data_1),
    .tx_data_2         (tx_data_2),
    .tx_data_3         (tx_data_3),
    .sel_valid         (sel_valid[0]),
    .sel_last          (sel_last[0]),
    .sel_data          (sel_data[0]),
    .sel_slot_free     (sel_slot_free[0]),
    .sel_ready         (sel_ready[0]),
    .sel_credit_0      (sel_credit_0[0]),
    .sel_credit_1      (sel_credit_1[0]),
    .sel_window_valid  (sel_window_valid[0]),
    .sel_window_domain (sel_window_domain[0]),
    .sel_window_total  (sel_window_total[0]),
    .rsq_request       (rsq_request[0]),
    .rsq_grant_valid   (rsq_grant_valid[0]),
    .rsq_grant_port    (rsq_grant_port[0]),
    .rsq_valid         (rsq_valid[0]),
    .rsq_last          (rsq_last[0]),
    .rsq_port          (rsq_port[0]),
    .rsq_data          (rsq_data[0]),
    .csr_rx_trained    (csr_rx_trained[0]),
    .csr_far_trained   (csr_far_trained[0]),
    .csr_fault         (csr_fault[0]),
    .csr_crc_errors    (csr_crc_errors[0]),
    .scan_clk          (link_scan_clock),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           ({link_scan_out[0][2:0], scan_in[0]}),
    .scan_out          (link_scan_out[0])
  );

  ilb_link u_link_1 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk_1),
    .tx_rst_n          (tx_rst_n_1),
    .rx_clk_0          (rx_clk_4),
    .rx_clk_1          (rx_clk_5),
    .rx_clk_2          (rx_clk_6),
    .rx_clk_3          (rx_clk_7),
    .rx_rst_n_0        (rx_rst_n_4),
    .rx_rst_n_1        (rx_rst_n_5),
    .rx_rst_n_2        (rx_rst_n_6),
    .rx_rst_n_3        (rx_rst_n_7),
    .rx_data_0         (rx_data_4),
    .rx_data_1         (rx_data_5),
    .rx_data_2         (rx_data_6),
    .rx_data_3         (rx_data_7),
    .tx_data_0         (tx_data_4),
    .tx_data_1         (tx_data_5),
    .tx_data_2         (tx_data_6),
    .tx_data_3         (tx_data_7),
    .sel_valid         (sel_valid[1]),
    .sel_last          (sel_last[1]),
    .sel_data          (sel_data[1]),
    .sel_slot_free     (sel_slot_free[1]),
    .sel_ready         (sel_ready[1]),
    .sel_credit_0      (sel_credit_0[1]),
    .sel_credit_1      (sel_credit_1[1]),
    .sel_window_valid  (sel_window_valid[1]),
    .sel_window_domain (sel_window_domain[1]),
    .sel_window_total  (sel_window_total[1]),
    .rsq_request       (rsq_request[1]),
    .rsq_grant_valid   (rsq_grant_valid[1]),
    .rsq_grant_port    (rsq_grant_port[1]),
    .rsq_valid         (rsq_valid[1]),
    .rsq_last          (rsq_last[1]),
    .rsq_port          (rsq_port[1]),
    .rsq_data          (rsq_data[1]),
    .csr_rx_trained    (csr_rx_trained[1]),
    .csr_far_trained   (csr_far_trained[1]),
    .csr_fault         (csr_fault[1]),
    .csr_crc_errors    (csr_crc_errors[1]),
    .scan_clk          (link_scan_clock),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           ({link_scan_out[1][2:0], scan_in[1]}),
    .scan_out          (link_scan_out[1])
  );

  ilb_link u_link_2 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk_2),
    .tx_rst_n          (tx_rst_n_2),
    .rx_clk_0          (rx_clk_8),
    .rx_clk_1          (rx_clk_9),
    .rx_clk_2          (rx_clk_10),
    .rx_clk_3          (rx_clk_11),
    .rx_rst_n_0        (rx_rst_n_8),
    .rx_rst_n_1        (rx_rst_n_9),
    .rx_rst_n_2        (rx_rst_n_10),
    .rx_rst_n_3        (rx_rst_n_11),
    .rx_data_0         (rx_data_8),
    .rx_data_1         (rx_data_9),
    .rx_data_2         (rx_data_10),
    .rx_data_3         (rx_data_11),
    .tx_data_0         (tx_data_8),
    .tx_data_1         (tx_data_9),
    .tx_data_2         (tx_data_10),
    .tx_data_3         (tx_data_11),
    .sel_valid         (sel_valid[2]),
    .sel_last          (sel_last[2]),
    .sel_data          (sel_data[2]),
    .sel_slot_free     (sel_slot_free[2]),
    .sel_ready         (sel_ready[2]),
    .sel_credit_0      (sel_credit_0[2]),
    .sel_credit_1      (sel_credit_1[2]),
    .sel_window_valid  (sel_window_valid[2]),
    .sel_window_domain (sel_window_domain[2]),
    .sel_window_total  (sel_window_total[2]),
    .rsq_request       (rsq_request[2]),
    .rsq_grant_valid   (rsq_grant_valid[2]),
    .rsq_grant_port    (rsq_grant_port[2]),
    .rsq_valid         (rsq_valid[2]),
    .rsq_last          (rsq_last[2]),
    .rsq_port          (rsq_port[2]),
    .rsq_data          (rsq_data[2]),
    .csr_rx_trained    (csr_rx_trained[2]),
    .csr_far_trained   (csr_far_trained[2]),
    .csr_fault         (csr_fault[2]),
    .csr_crc_errors    (csr_crc_errors[2]),
    .scan_clk          (link_scan_clock),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           ({link_scan_out[2][2:0], scan_in[2]}),
    .scan_out          (link_scan_out[2])
  );

  ilb_link u_link_3 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk_3),
    .tx_rst_n          (tx_rst_n_3),
    .rx_clk_0          (rx_clk_12),
    .rx_clk_1          (rx_clk_13),
    .rx_clk_2          (rx_clk_14),
    .rx_clk_3          (rx_clk_15),
    .rx_rst_n_0        (rx_rst_n_12),
    .rx_rst_n_1        (rx_rst_n_13),
    .rx_rst_n_2        (rx_rst_n_14),
    .rx_rst_n_3        (rx_rst_n_15),
    .rx_data_0         (rx_data_12),
    .rx_data_1         (rx_data_13),
    .rx_data_2         (rx_data_14),
    .rx_data_3         (rx_data_15),
    .tx_data_0         (tx_data_12),
    .tx_data_1         (tx_data_13),
    .tx_data_2         (tx_data_14),
    .tx_data_3         (tx_data_15),
    .sel_valid         (sel_valid[3]),
    .sel_last          (sel_last[3]),
    .sel_data          (sel_data[3]),
    .sel_slot_free     (sel_slot_free[3]),
    .sel_ready         (sel_ready[3]),
    .sel_credit_0      (sel_credit_0[3]),
    .sel_credit_1      (sel_credit_1[3]),
    .sel_window_valid  (sel_window_valid[3]),
    .sel_window_domain (sel_window_domain[3]),
    .sel_window_total  (sel_window_total[3]),
    .rsq_request       (rsq_request[3]),
    .rsq_grant_valid   (rsq_grant_valid[3]),
    .rsq_grant_port    (rsq_grant_port[3]),
    .rsq_valid         (rsq_valid[3]),
    .rsq_last          (rsq_last[3]),
    .rsq_port          (rsq_port[3]),
    .rsq_data          (rsq_data[3]),
    .csr_rx_trained    (csr_rx_trained[3]),
    .csr_far_trained   (csr_far_trained[3]),
    .csr_fault         (csr_fault[3]),
    .csr_crc_errors    (csr_crc_errors[3]),
    .scan_clk          (link_scan_clock),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           ({link_scan_out[3][2:0], scan_in[3]}),
    .scan_out          (link_scan_out[3])
  );

  ilb_link u_link_4 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk_4),
    .tx_rst_n          (tx_rst_n_4),
    .rx_clk_0          (rx_clk_16),
    .rx_clk_1          (rx_clk_17),
    .rx_clk_2          (rx_clk_18),
    .rx_clk_3          (rx_clk_19),
    .rx_rst_n_0        (rx_rst_n_16),
    .rx_rst_n_1        (rx_rst_n_17),
    .rx_rst_n_2        (rx_rst_n_18),
    .rx_rst_n_3        (rx_rst_n_19),
    .rx_data_0         (rx_data_16),
    .rx_data_1         (rx_data_17),
    .rx_data_2         (rx_data_18),
    .rx_data_3         (rx_data_19),
    .tx_data_0         (tx_data_16),
    .tx_data_1         (tx_data_17),
    .tx_data_2         (tx_data_18),
    .tx_data_3         (tx_data_19),
    .sel_valid         (sel_valid[4]),
    .sel_last          (sel_last[4]),
    .sel_data          (sel_data[4]),
    .sel_slot_free     (sel_slot_free[4]),
    .sel_ready         (sel_ready[4]),
    .sel_credit_0      (sel_credit_0[4]),
    .sel_credit_1      (sel_credit_1[4]),
    .sel_window_valid  (sel_window_valid[4]),
    .sel_window_domain (sel_window_domain[4]),
    .sel_window_total  (sel_window_total[4]),
    .rsq_request       (rsq_request[4]),
    .rsq_grant_valid   (rsq_grant_valid[4]),
    .rsq_grant_port    (rsq_grant_port[4]),
    .rsq_valid         (rsq_valid[4]),
    .rsq_last          (rsq_last[4]),
    .rsq_port          (rsq_port[4]),
    .rsq_data          (rsq_data[4]),
    .csr_rx_trained    (csr_rx_trained[4]),
    .csr_far_trained   (csr_far_trained[4]),
    .csr_fault         (csr_fault[4]),
    .csr_crc_errors    (csr_crc_errors[4]),
    .scan_clk          (link_scan_clock),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           ({link_scan_out[4][2:0], scan_in[4]}),
    .scan_out          (link_scan_out[4])
  );

  ilb_link u_link_5 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk_5),
    .tx_rst_n          (tx_rst_n_5),
    .rx_clk_0          (rx_clk_20),
    .rx_clk_1          (rx_clk_21),
    .rx_clk_2          (rx_clk_22),
    .rx_clk_3          (rx_clk_23),
    .rx_rst_n_0        (rx_rst_n_20),
    .rx_rst_n_1        (rx_rst_n_21),
    .rx_rst_n_2        (rx_rst_n_22),
    .rx_rst_n_3        (rx_rst_n_23),
    .rx_data_0         (rx_data_20),
    .rx_data_1         (rx_data_21),
    .rx_data_2         (rx_data_22),
    .rx_data_3         (rx_data_23),
    .tx_data_0         (tx_data_20),
    .tx_data_1         (tx_data_21),
    .tx_data_2         (tx_data_22),
    .tx_data_3         (tx_data_23),
    .sel_valid         (sel_valid[5]),
    .sel_last          (sel_last[5]),
    .sel_data          (sel_data[5]),
    .sel_slot_free     (sel_slot_free[5]),
    .sel_ready         (sel_ready[5]),
    .sel_credit_0      (sel_credit_0[5]),
    .sel_credit_1      (sel_credit_1[5]),
    .sel_window_valid  (sel_window_valid[5]),
    .sel_window_domain (sel_window_domain[5]),
    .sel_window_total  (sel_window_total[5]),
    .rsq_request       (rsq_request[5]),
    .rsq_grant_valid   (rsq_grant_valid[5]),
    .rsq_grant_port    (rsq_grant_port[5]),
    .rsq_valid         (rsq_valid[5]),
    .rsq_last          (rsq_last[5]),
    .rsq_port          (rsq_port[5]),
    .rsq_data          (rsq_data[5]),
    .csr_rx_trained    (csr_rx_trained[5]),
    .csr_far_trained   (csr_far_trained[5]),
    .csr_fault         (csr_fault[5]),
    .csr_crc_errors    (csr_crc_errors[5]),
    .scan_clk          (link_scan_clock),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           ({link_scan_out[5][2:0], scan_in[5]}),
    .scan_out          (link_scan_out[5])
  );

  ilb_link u_link_6 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk_6),
    .tx_rst_n          (tx_rst_n_6),
    .rx_clk_0          (rx_clk_24),
    .rx_clk_1          (rx_clk_25),
    .rx_clk_2          (rx_clk_26),
    .rx_clk_3          (rx_clk_27),
    .rx_rst_n_0        (rx_rst_n_24),
    .rx_rst_n_1        (rx_rst_n_25),
    .rx_rst_n_2        (rx_rst_n_26),
    .rx_rst_n_3        (rx_rst_n_27),
    .rx_data_0         (rx_data_24),
    .rx_data_1         (rx_data_25),
    .rx_data_2         (rx_data_26),
    .rx_data_3         (rx_data_27),
    .tx_data_0         (tx_data_24),
    .tx_data_1         (tx_data_25),
    .tx_data_2         (tx_data_26),
    .tx_data_3         (tx_data_27),
    .sel_valid         (sel_valid[6]),
    .sel_last          (sel_last[6]),
    .sel_data          (sel_data[6]),
    .sel_slot_free     (sel_slot_free[6]),
    .sel_ready         (sel_ready[6]),
    .sel_credit_0      (sel_credit_0[6]),
    .sel_credit_1      (sel_credit_1[6]),
    .sel_window_valid  (sel_window_valid[6]),
    .sel_window_domain (sel_window_domain[6]),
    .sel_window_total  (sel_window_total[6]),
    .rsq_request       (rsq_request[6]),
    .rsq_grant_valid   (rsq_grant_valid[6]),
    .rsq_grant_port    (rsq_grant_port[6]),
    .rsq_valid         (rsq_valid[6]),
    .rsq_last          (rsq_last[6]),
    .rsq_port          (rsq_port[6]),
    .rsq_data          (rsq_data[6]),
    .csr_rx_trained    (csr_rx_trained[6]),
    .csr_far_trained   (csr_far_trained[6]),
    .csr_fault         (csr_fault[6]),
    .csr_crc_errors    (csr_crc_errors[6]),
    .scan_clk          (link_scan_clock),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           ({link_scan_out[6][2:0], scan_in[6]}),
    .scan_out          (link_scan_out[6])
  );

  ilb_link u_link_7 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk_7),
    .tx_rst_n          (tx_rst_n_7),
    .rx_clk_0          (rx_clk_28),
    .rx_clk_1          (rx_clk_29),
    .rx_clk_2          (rx_clk_30),
    .rx_clk_3          (rx_clk_31),
    .rx_rst_n_0        (rx_rst_n_28),
    .rx_rst_n_1        (rx_rst_n_29),
    .rx_rst_n_2        (rx_rst_n_30),
    .rx_rst_n_3        (rx_rst_n_31),
    .rx_data_0         (rx_data_28),
    .rx_data_1         (rx_data_29),
    .rx_data_2         (rx_data_30),
    .rx_data_3         (rx_data_31),
    .tx_data_0         (tx_data_28),
    .tx_data_1         (tx_data_29),
    .tx_data_2         (tx_data_30),
    .tx_data_3         (tx_data_31),
    .sel_valid         (sel_valid[7]),
    .sel_last          (sel_last[7]),
    .sel_data          (sel_data[7]),
    .sel_slot_free     (sel_slot_free[7]),
    .sel_ready         (sel_ready[7]),
    .sel_credit_0      (sel_credit_0[7]),
    .sel_credit_1      (sel_credit_1[7]),
    .sel_window_valid  (sel_window_valid[7]),
    .sel_window_domain (sel_window_domain[7]),
    .sel_window_total  (sel_window_total[7]),
    .rsq_request       (rsq_request[7]),
    .rsq_grant_valid   (rsq_grant_valid[7]),
    .rsq_grant_port    (rsq_grant_port[7]),
    .rsq_valid         (rsq_valid[7]),
    .rsq_last          (rsq_last[7]),
    .rsq_port          (rsq_port[7]),
    .rsq_data          (rsq_data[7]),
    .csr_rx_trained    (csr_rx_trained[7]),
    .csr_far_trained   (csr_far_trained[7]),
    .csr_fault         (csr_fault[7]),
    .csr_crc_errors    (csr_crc_errors[7]),
    .scan_clk          (link_scan_clock),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           ({link_scan_out[7][2:0], scan_in[7]}),
    .scan_out          (link_scan_out[7])
  );

  assign scan_out[0] = link_scan_out[0][3];
  assign scan_out[1] = link_scan_out[1][3];
  assign scan_out[2] = link_scan_out[2][3];
  assign scan_out[3] = link_scan_out[3][3];
  assign scan_out[4] = link_scan_out[4][3];
  assign scan_out[5] = link_scan_out[5][3];
  assign scan_out[6] = link_scan_out[6][3];
  assign scan_out[7] = link_scan_out[7][3];

endmodule
