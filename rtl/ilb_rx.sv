// ============================================================================
// ilb_rx.sv
// Receive path of one link partition
// ============================================================================

module ilb_rx
  import ilb_pkg::*;
#(
  parameter int DESKEW_DEPTH = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           lane_clk,
  input  logic [3:0]           lane_rst_n,
  input  logic [3:0]           lane_core_rst_n,
  input  logic [15:0]          rx_data [4],

  output logic [1:0]           rsq_request,
  input  logic                 rsq_grant_valid,
  input  logic                 rsq_grant_port,
  output logic                 rsq_valid,
  output logic                 rsq_last,
  output logic                 rsq_port,
  output logic [127:0]         rsq_data,

  output logic                 rx_trained,
  output logic                 far_trained,
  input  logic                 far_trained_clear,
  output logic [3:0]           far_credit_0,
  output logic [3:0]           far_credit_1,
  output logic                 window_valid,
  output logic [2:0]           window_domain,
  output logic [5:0]           window_total,
  output logic [3:0]           own_credit_0,
  output logic [3:0]           own_credit_1,
  output logic [7:0]           crc_errors,
  output logic                 fault
);

  logic [LANES-1:0]     lane_read;
  logic [LANE_BITS-1:0] lane_word [LANES];
  logic [LANES-1:0]     lane_error;
  logic                 drop;
  logic [63:0]          word;
  logic [1:0]           word_index;
  logic                 trained;
  logic                 lost;
  logic                 misaligned;
  logic [FLIT_BITS-1:0] flit;
  logic                 flit_valid;
  logic                 flit_good;
  logic                 crc_run_lost;
  logic                 dropped;
  logic [3:0]           own_credit [2];

  // lane buffers
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    ilb_rx_lane u_lane (
      .lane_clk   (lane_clk[n]),
      .lane_rst_n (lane_rst_n[n]),
      .rx_data    (rx_data[n]),
      .core_clk   (core_clk),
      .core_rst_n (lane_core_rst_n[n]),
      .read       (lane_read[n]),
      .word       (lane_word[n]),
      .error      (lane_error[n])
    );
  end

  // deskew and training
  assign drop = !(&lane_core_rst_n) || (|lane_error) || crc_run_lost;

  // Every loss of training but a run of CRC errors, which is judged where
  // the errors are checked, can cut data flits and is counted here. A mark
  // on lane 0 with other words on the other lanes is a line error, because
  // a training or idle transmitter drives the same word on every lane.
  assign lost = trained && (!(&lane_core_rst_n) || (|lane_error) || misaligned);

  ilb_rx_deskew #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .lane_read  (lane_read),
    .lane_word  (lane_word),
    .drop       (drop),
    .word       (word),
    .word_index (word_index),
    .trained    (trained),
    .misaligned (misaligned)
  );

  // reassembly and check
  ilb_rx_check u_check (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .word              (word),
    .word_index        (word_index),
    .trained           (trained),
    .lost              (lost),
    .dropped           (dropped),
    .far_trained_clear (far_trained_clear),
    .flit              (flit),
    .flit_valid        (flit_valid),
    .flit_good         (flit_good),
    .crc_run_lost      (crc_run_lost),
    .far_trained       (far_trained),
    .far_credit_0      (far_credit_0),
    .far_credit_1      (far_credit_1),
    .window_valid      (window_valid),
    .window_domain     (window_domain),
    .window_total      (window_total),
    .crc_errors        (crc_errors),
    .fault             (fault)
  );

  // receive queue
  ilb_rx_queue u_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .flit        (flit),
    .flit_valid  (flit_valid),
    .flit_good   (flit_good),
    .request     (rsq_request),
    .dropped     (dropped),
    .grant_valid (rsq_grant_valid),
    .grant_port  (rsq_grant_port),
    .rsq_valid   (rsq_valid),
    .rsq_last    (rsq_last),
    .rsq_port    (rsq_port),
    .rsq_data    (rsq_data),
    .own_credit  (own_credit)
  );

  assign own_credit_0 = own_credit[0];
  assign own_credit_1 = own_credit[1];
  assign rx_trained   = trained;

endmodule
