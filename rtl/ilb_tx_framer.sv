// ============================================================================
// ilb_tx_framer.sv
// Flit choice, header, CRC and training for the link
// ============================================================================

module ilb_tx_framer
  import ilb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 rx_trained,
  input  logic                 far_trained,
  input  logic [3:0]           own_credit_0,
  input  logic [3:0]           own_credit_1,

  input  logic                 head_valid,
  input  logic [FLIT_BITS-1:0] head_flit,
  input  logic                 head_stale,
  output logic                 head_pop,

  input  logic                 fifo_full,
  input  logic [3:0]           fifo_count,
  output logic                 fifo_write,
  output logic [63:0]          fifo_data,

  output logic                 sending,
  output logic                 data_lost
);

  typedef enum logic [1:0] {
    KIND_TRAINING,
    KIND_STAGING,
    KIND_CREDIT
  } kind_t;

  localparam int COUNT_BITS = $clog2(TRAIN_FLITS) + 1;

  // The bit-serial CRC update is turned into XOR masks at elaboration, so
  // each CRC bit maps to a balanced XOR tree rather than a 64-step chain.
  function automatic logic [16*64-1:0] crc_data_masks(input int bits);
    logic [15:0] column;
    crc_data_masks = '0;
    for (int i = 0; i < 64; i++) begin
      column = crc16_update(16'h0000, 64'd1 << i, bits);
      for (int j = 0; j < 16; j++) begin
        crc_data_masks[64*j+i] = column[j];
      end
    end
  endfunction

  function automatic logic [16*16-1:0] crc_state_masks(input int bits);
    logic [15:0] column;
    crc_state_masks = '0;
    for (int i = 0; i < 16; i++) begin
      column = crc16_update(16'd1 << i, 64'h0, bits);
      for (int j = 0; j < 16; j++) begin
        crc_state_masks[16*j+i] = column[j];
      end
    end
  endfunction

  // mask of CRC bit j at [64j+63:64j] or [16j+15:16j]
  localparam logic [16*64-1:0] WORD_DATA_MASK  = crc_data_masks(64);
  localparam logic [16*16-1:0] WORD_STATE_MASK = crc_state_masks(64);
  localparam logic [16*64-1:0] LAST_DATA_MASK  = crc_data_masks(48);
  localparam logic [16*16-1:0] LAST_STATE_MASK = crc_state_masks(48);
  localparam logic [15:0]      CRC_FIRST       = crc16_update(16'hFFFF, 64'h0, 64);

  // select stage
  logic [1:0]            word_q;
  kind_t                 kind_q;
  logic                  training_q;
  logic [COUNT_BITS-1:0] train_count_q;
  logic [2:0]            train_index_q;

  // write stage
  logic                  write_valid_q;
  logic [63:0]           write_word_q;
  logic                  write_training_q;
  logic                  write_data_end_q;
  logic [15:0]           crc_q;

  // lost flit tracking
  logic [2:0]            fifo_pointer_q;
  logic [7:0]            data_end_q;

  logic                  advance;
  logic                  both_trained;
  logic                  train_done;
  logic                  need_training;
  kind_t                 kind;
  logic [31:0]           staging_header;
  logic [31:0]           credit_header;
  logic [63:0]           head_word;
  logic [63:0]           word;
  logic [1:0]            write_index;
  logic [15:0]           word_term;
  logic [15:0]           state_term;
  logic [15:0]           crc_word;
  logic [15:0]           crc_flit;
  logic [7:0]            occupied;

  // Each word waits for FIFO room on its own. A check for room for a whole
  // flit cannot keep up with one word a cycle, because the read pointer
  // reaches this side about three cycles late.
  assign fifo_write = write_valid_q && !fifo_full;
  assign advance    = !write_valid_q || !fifo_full;

  // slot choice
  assign both_trained  = rx_trained && far_trained;
  assign train_done    = (train_count_q == COUNT_BITS'(TRAIN_FLITS));
  assign need_training = training_q ? !(train_done && both_trained) : !both_trained;
  assign sending       = rst_n && !training_q && both_trained;

  always_comb begin
    if (word_q != 2'd0) begin
      kind = kind_q;
    end else if (need_training) begin
      kind = KIND_TRAINING;
    end else if (head_valid) begin
      kind = KIND_STAGING;
    end else begin
      kind = KIND_CREDIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q        <= 2'd0;
      kind_q        <= KIND_TRAINING;
      training_q    <= 1'b1;
      train_count_q <= '0;
      train_index_q <= '0;
    end else if (advance) begin
      word_q <= word_q + 2'd1;
      if (word_q == 2'd0) begin
        kind_q     <= kind;
        training_q <= need_training;
        if (need_training) begin
          train_index_q <= train_index_q + 3'd1;
        end
        if (!need_training) begin
          train_count_q <= '0;
        end else if (!train_done) begin
          train_count_q <= train_count_q + 1'b1;
        end
      end
    end
  end

  // A flit leaves staging only outside reset. A reset that falls while its
  // last word is selected keeps the flit, which is sent again after training.
  assign head_pop = rst_n && advance && (word_q == 2'd3) && (kind_q == KIND_STAGING);

  // word build
  assign staging_header = {rx_trained, head_flit[30:22], head_flit[21] && !head_stale, own_credit_1, own_credit_0, head_flit[12:0]};
  assign credit_header  = {rx_trained, 10'h000, own_credit_1, own_credit_0, 8'h00, TYPE_CREDIT, 3'h0};
  assign head_word      = head_flit[64*word_q +: 64];

  always_comb begin
    word = '0;
    case (kind)
      KIND_TRAINING: begin
        case (word_q)
          2'd0:    word = {4{TRAIN_MARK, train_index_q}};
          2'd1:    word = {{3{TRAIN_FILL}}, TRAIN_FILL[15:1], rx_trained};
          default: word = {4{TRAIN_FILL}};
        endcase
      end
      KIND_STAGING: begin
        if (word_q == 2'd0) begin
          word = {head_word[63:32], staging_header};
        end else begin
          word = head_word;
        end
      end
      default: begin
        if (word_q == 2'd0) begin
          word = {32'h0000_0000, credit_header};
        end
      end
    endcase
  end

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else if (advance) begin
      write_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      write_word_q     <= word;
      write_training_q <= (kind == KIND_TRAINING);
      write_data_end_q <= (kind == KIND_STAGING) && (word_q == 2'd3) && (head_flit[4:3] == TYPE_DATA);
    end
  end

  // CRC over bits [239:0], one word per write
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      word_term[j]  = ^(write_word_q & WORD_DATA_MASK[64*j +: 64]);
      state_term[j] = ^(crc_q & WORD_STATE_MASK[16*j +: 16]);
      crc_flit[j]   = (^(write_word_q & LAST_DATA_MASK[64*j +: 64])) ^ (^(crc_q & LAST_STATE_MASK[16*j +: 16]));
    end
  end

  // one word behind the select stage
  assign write_index = word_q - 2'd1;
  assign crc_word    = ((write_index == 2'd0) ? CRC_FIRST : state_term) ^ word_term;

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      crc_q <= crc_word;
    end
  end

  assign fifo_data = ((write_index == 2'd3) && !write_training_q) ? {crc_flit, write_word_q[47:0]} : write_word_q;

  // The last word of a data flit is tagged by FIFO slot. A tx reset that finds
  // a tagged slot still unread, or that word still waiting here, loses a data
  // flit. The read pointer seen here lags, so a flit just sent can count too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_pointer_q <= '0;
      data_end_q     <= '0;
    end else if (fifo_write) begin
      fifo_pointer_q             <= fifo_pointer_q + 3'd1;
      data_end_q[fifo_pointer_q] <= write_data_end_q;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      occupied[s] = ({1'b0, fifo_pointer_q - 3'd1 - 3'(s)} < fifo_count);
    end
  end

  assign data_lost = !rst_n && ((|(data_end_q & occupied)) || (write_valid_q && write_data_end_q));

endmodule
