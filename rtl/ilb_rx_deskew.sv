// ============================================================================
// ilb_rx_deskew.sv
// Lane deskew and receiver training
// ============================================================================

module ilb_rx_deskew
  import ilb_pkg::*;
#(
  parameter int DESKEW_DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [LANES-1:0]             lane_read,
  input  logic [LANE_BITS-1:0]         lane_word [LANES],
  input  logic                         drop,
  output logic [LANES*LANE_BITS-1:0]   word,
  output logic [1:0]                   word_index,
  output logic                         trained,
  output logic                         misaligned
);

  // Two slots beyond the tolerated skew absorb the crossing and the phase
  // between lanes, so a lane can be delayed by up to SLOTS-1 words.
  localparam int                  SLOTS       = DESKEW_DEPTH + 2;
  localparam int                  TAP_BITS    = $clog2(SLOTS);
  localparam logic [TAP_BITS-1:0] LAST_AGE    = TAP_BITS'(SLOTS - 2);
  localparam logic [15:0]         INDEX0_MARK = {TRAIN_MARK, 3'd0};

  typedef enum logic [2:0] {
    STATE_SEARCH,
    STATE_WINDOW,
    STATE_ALIGN,
    STATE_VERIFY,
    STATE_TRAINED
  } state_t;

  state_t                      state_q;
  logic [LANE_BITS-1:0]        slot_q [LANES][SLOTS];
  logic [LANES-1:0]            valid_q;
  logic [LANES-1:0]            found_q;
  logic [TAP_BITS-1:0]         tap_q [LANES];
  logic [TAP_BITS-1:0]         age_q;
  logic [1:0]                  word_index_q;
  logic [LANES*LANE_BITS-1:0]  word_q;

  logic [LANES-1:0]            mark_seen;
  logic [LANES-1:0]            found_now;
  logic                        align_now;
  logic                        window_expired;
  logic                        lane0_mark;
  logic                        lanes_equal;
  logic                        flit_start;

  // delay lines
  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      slot_q[n][0] <= lane_word[n];
      for (int s = 1; s < SLOTS; s++) begin
        slot_q[n][s] <= slot_q[n][s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= lane_read;
    end
  end

  // index 0 marks
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      mark_seen[n] = valid_q[n] && (slot_q[n][0] == INDEX0_MARK);
    end
  end

  assign found_now = found_q | mark_seen;
  assign align_now = ((state_q == STATE_SEARCH) && (&mark_seen)) || ((state_q == STATE_WINDOW) && (&found_now));

  // The window closes when the first mark found would pass the last slot.
  assign window_expired = (state_q == STATE_WINDOW) && !(&found_now) && (age_q == LAST_AGE);

  // Each lane's tap counts the words since its own mark, so at alignment the
  // latest lane reads slot 0 and every earlier lane reads its mark's slot.
  always_ff @(posedge clk) begin
    if (state_q == STATE_SEARCH) begin
      found_q <= mark_seen;
      age_q   <= '0;
      for (int n = 0; n < LANES; n++) begin
        tap_q[n] <= '0;
      end
    end else if (state_q == STATE_WINDOW) begin
      found_q <= found_now;
      age_q   <= age_q + 1'b1;
      for (int n = 0; n < LANES; n++) begin
        tap_q[n] <= tap_q[n] + TAP_BITS'(found_q[n]);
      end
    end
  end

  // aligned word
  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      word_q[n*LANE_BITS +: LANE_BITS] <= slot_q[n][tap_q[n]];
    end
  end

  // The taps take effect one cycle after alignment, so the word after the
  // index 0 mark is the first aligned word and carries index 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index_q <= 2'd0;
    end else if (align_now) begin
      word_index_q <= 2'd0;
    end else begin
      word_index_q <= word_index_q + 2'd1;
    end
  end

  // training flit check on word 0
  assign lane0_mark  = (word_q[LANE_BITS-1:3] == TRAIN_MARK);
  assign lanes_equal = (word_q[31:16] == word_q[15:0]) && (word_q[47:32] == word_q[15:0]) && (word_q[63:48] == word_q[15:0]);
  assign flit_start  = (word_index_q == 2'd0);

  // training state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_SEARCH;
    end else if (drop) begin
      state_q <= STATE_SEARCH;
    end else begin
      // every code the enum leaves free is unreachable from reset
      /* verilator lint_off CASEINCOMPLETE */
      case (state_q)
        STATE_SEARCH: begin
          if (&mark_seen) begin
            state_q <= STATE_ALIGN;
          end else if (|mark_seen) begin
            state_q <= STATE_WINDOW;
          end
        end
        STATE_WINDOW: begin
          if (align_now) begin
            state_q <= STATE_ALIGN;
          end else if (window_expired) begin
            state_q <= STATE_SEARCH;
          end
        end
        STATE_ALIGN: begin
          state_q <= STATE_VERIFY;
        end
        STATE_VERIFY: begin
          if (flit_start && lane0_mark && lanes_equal) begin
            state_q <= STATE_TRAINED;
          end else if (flit_start) begin
            state_q <= STATE_SEARCH;
          end
        end
        STATE_TRAINED: begin
          if (flit_start && lane0_mark && !lanes_equal) begin
            state_q <= STATE_SEARCH;
          end
        end
      endcase
      /* verilator lint_on CASEINCOMPLETE */
    end
  end

  assign word       = word_q;
  assign word_index = word_index_q;
  assign trained    = (state_q == STATE_TRAINED);
  assign misaligned = trained && flit_start && lane0_mark && !lanes_equal;

endmodule
