// ============================================================================
// ilb_rx_check.sv
// Flit reassembly, CRC check and header fields
// ============================================================================

module ilb_rx_check
  import ilb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [63:0]          word,
  input  logic [1:0]           word_index,
  input  logic                 trained,
  input  logic                 lost,
  input  logic                 dropped,
  input  logic                 far_trained_clear,

  output logic [FLIT_BITS-1:0] flit,
  output logic                 flit_valid,
  output logic                 flit_good,
  output logic                 crc_run_lost,

  output logic                 far_trained,
  output logic [3:0]           far_credit_0,
  output logic [3:0]           far_credit_1,
  output logic                 window_valid,
  output logic [2:0]           window_domain,
  output logic [5:0]           window_total,
  output logic [7:0]           crc_errors,
  output logic                 fault
);

  // The serial CRC definition unrolls into a chain of 64 XOR stages, so it is
  // used only to build the parallel matrices. Each result bit is then one
  // balanced XOR tree over the selected state and data bits.
  localparam int CRC_INPUTS = 16 + 64;

  typedef logic [16*CRC_INPUTS-1:0] crc_matrix_t;

  function automatic crc_matrix_t crc_matrix(input int bits);
    crc_matrix_t matrix;
    logic [15:0] column;
    for (int i = 0; i < CRC_INPUTS; i++) begin
      if (i < 16) begin
        column = crc16_update(16'd1 << i, 64'd0, bits);
      end else begin
        column = crc16_update(16'd0, 64'd1 << (i - 16), bits);
      end
      for (int j = 0; j < 16; j++) begin
        matrix[j*CRC_INPUTS + i] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [15:0] crc_apply(input crc_matrix_t matrix, input logic [CRC_INPUTS-1:0] state);
    logic [15:0] result;
    for (int j = 0; j < 16; j++) begin
      result[j] = ^(matrix[j*CRC_INPUTS +: CRC_INPUTS] & state);
    end
    return result;
  endfunction

  localparam crc_matrix_t WORD_MATRIX = crc_matrix(64);
  localparam crc_matrix_t LAST_MATRIX = crc_matrix(48);

  logic [63:0] history_q [3];
  logic [15:0] crc_q;
  logic [15:0] crc_start;
  logic [15:0] crc_final;
  logic [31:0] header;
  logic        frame_end;
  logic        is_training;
  logic        checked;
  logic        crc_error;
  logic [1:0]  header_type;
  logic        costly;
  logic [1:0]  crc_run_q;
  logic        run_other_type_q;
  logic        run_costly;
  logic        crc_run_lost_q;
  logic        far_trained_q;
  logic [3:0]  far_credit_0_q;
  logic [3:0]  far_credit_1_q;
  logic        window_valid_q;
  logic [2:0]  window_domain_q;
  logic [5:0]  window_total_q;
  logic [7:0]  crc_errors_q;
  logic        fault_q;

  // reassembly
  always_ff @(posedge clk) begin
    history_q[0] <= word;
    history_q[1] <= history_q[0];
    history_q[2] <= history_q[1];
  end

  assign flit   = {word, history_q[0], history_q[1], history_q[2]};
  assign header = history_q[2][31:0];

  // running CRC, one word per cycle
  assign crc_start = (word_index == 2'd0) ? 16'hFFFF : crc_q;
  assign crc_final = crc_apply(LAST_MATRIX, {word, crc_q});

  always_ff @(posedge clk) begin
    crc_q <= crc_apply(WORD_MATRIX, {word, crc_start});
  end

  // flit classes
  assign frame_end   = trained && (word_index == 2'd3);
  assign is_training = (header[LANE_BITS-1:3] == TRAIN_MARK);
  assign checked     = frame_end && !is_training;
  assign flit_good   = (crc_final == word[63:48]);
  assign crc_error   = checked && !flit_good;
  assign flit_valid  = checked && (header[HDR_TYPE_LSB +: 2] == TYPE_DATA);

  // far receiver state
  always_ff @(posedge clk) begin
    if (!rst_n || far_trained_clear) begin
      far_trained_q <= 1'b0;
    end else if (checked && flit_good) begin
      far_trained_q <= header[HDR_RX_TRAINED_BIT];
    end else if (frame_end && is_training) begin
      far_trained_q <= history_q[1][0];
    end
  end

  // credits from good headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_credit_0_q  <= 4'd0;
      far_credit_1_q  <= 4'd0;
      window_domain_q <= 3'd0;
      window_total_q  <= 6'd0;
    end else if (checked && flit_good) begin
      far_credit_0_q  <= header[HDR_LINK_CREDIT0_LSB +: 4];
      far_credit_1_q  <= header[HDR_LINK_CREDIT1_LSB +: 4];
      window_domain_q <= header[HDR_WIN_DOMAIN_LSB +: 3];
      window_total_q  <= header[HDR_WIN_TOTAL_LSB +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid_q <= 1'b0;
    end else begin
      window_valid_q <= checked && flit_good && header[HDR_WIN_VALID_BIT];
    end
  end

  // error counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_errors_q <= 8'd0;
    end else if (crc_error && (crc_errors_q != 8'hFF)) begin
      crc_errors_q <= crc_errors_q + 8'd1;
    end
  end

  // Four CRC errors in a row drop training. The request is registered to keep
  // the CRC tree out of the training state path.
  always_ff @(posedge clk) begin
    if (!rst_n || !trained) begin
      crc_run_q <= 2'd0;
    end else if (crc_error) begin
      crc_run_q <= crc_run_q + 2'd1;
    end else if (checked) begin
      crc_run_q <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_run_lost_q <= 1'b0;
    end else begin
      crc_run_lost_q <= crc_error && (crc_run_q == 2'd3);
    end
  end

  // A CRC error is a fault when the header reads data, or carries a window
  // total that may have been the domain's last. Credit-only flits of the
  // partition's own carry only link totals, which every later header repeats.
  assign header_type = header[HDR_TYPE_LSB +: 2];
  assign costly      = (header_type == TYPE_DATA) || ((header_type != TYPE_TRAINING) && header[HDR_WIN_VALID_BIT]);

  // A run of four CRC errors retrains the receiver, and the flits that arrive
  // before the far die sees the untrained bit are lost. After a transmit reset
  // every frame on the old boundary reads training, except the one cut by the
  // reset, so the run is a fault when a later error of it reads another type.
  always_ff @(posedge clk) begin
    if (!rst_n || !trained) begin
      run_other_type_q <= 1'b0;
    end else if (crc_error && (crc_run_q != 2'd0) && (header_type != TYPE_TRAINING)) begin
      run_other_type_q <= 1'b1;
    end else if (checked && !crc_error) begin
      run_other_type_q <= 1'b0;
    end
  end

  assign run_costly = crc_error && (crc_run_q == 2'd3) && (run_other_type_q || (header_type != TYPE_TRAINING));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_q <= 1'b0;
    end else if ((crc_error && costly) || run_costly || dropped || lost) begin
      fault_q <= 1'b1;
    end
  end

  assign crc_run_lost  = crc_run_lost_q;
  assign far_trained   = far_trained_q;
  assign far_credit_0  = far_credit_0_q;
  assign far_credit_1  = far_credit_1_q;
  assign window_valid  = window_valid_q;
  assign window_domain = window_domain_q;
  assign window_total  = window_total_q;
  assign crc_errors    = crc_errors_q;
  assign fault         = fault_q;

endmodule
