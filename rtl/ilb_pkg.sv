// ============================================================================
// ilb_pkg.sv
// Shared sizes, header fields and CRC for Kerikeri-ILB
// ============================================================================

package ilb_pkg;

  // sizes
  localparam int FLIT_BITS      = 256;
  localparam int HALF_BITS      = 128;
  localparam int LANE_BITS      = 16;
  localparam int LANES          = 4;
  localparam int LINKS          = 8;
  localparam int DOMAINS        = 8;
  localparam int WINDOW         = 32;
  localparam int LINK_CREDITS   = 12;
  localparam int RX_FIFO_DEPTH  = 12;
  localparam int STAGING_DEPTH  = 4;

  // flit types
  localparam logic [1:0] TYPE_DATA     = 2'd0;
  localparam logic [1:0] TYPE_CREDIT   = 2'd1;
  localparam logic [1:0] TYPE_RESERVED = 2'd2;
  localparam logic [1:0] TYPE_TRAINING = 2'd3;

  // header fields
  localparam int HDR_DOMAIN_LSB       = 0;
  localparam int HDR_TYPE_LSB         = 3;
  localparam int HDR_SEQ_LSB          = 5;
  localparam int HDR_LINK_CREDIT0_LSB = 13;
  localparam int HDR_LINK_CREDIT1_LSB = 17;
  localparam int HDR_WIN_VALID_BIT    = 21;
  localparam int HDR_WIN_DOMAIN_LSB   = 22;
  localparam int HDR_WIN_TOTAL_LSB    = 25;
  localparam int HDR_RX_TRAINED_BIT   = 31;
  localparam int CRC_LSB              = 240;

  // training words
  localparam logic [12:0] TRAIN_MARK    = 13'h1C5B;
  localparam logic [15:0] TRAIN_FILL    = 16'hA55A;
  localparam int          TRAIN_FLITS   = 64;

  // CRC-16-CCITT over 'bits' data bits, bit 0 first, starting from crc_in
  function automatic logic [15:0] crc16_update(
    input logic [15:0] crc_in,
    input logic [63:0] data,
    input int          bits
  );
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 0; i < 64; i++) begin
      if (i < bits) begin
        feedback = crc[15] ^ data[i];
        crc = {crc[14:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 16'h1021;
        end
      end
    end
    return crc;
  endfunction

endpackage
