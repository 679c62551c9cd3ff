// ============================================================================
// kerikeri_ilb_tb_pkg.sv
// Testbench constants, register map and CRC
// ============================================================================

package kerikeri_ilb_tb_pkg;

  // ------------------------------------------------------------------ sizes
  localparam int LINKS          = 8;
  localparam int LANES          = 32;
  localparam int DOMAINS        = 8;
  localparam int WINDOW         = 32;
  localparam int DESKEW_DEPTH   = 6;
  localparam int PHY_LATENCY    = 4;
  localparam int INGRESS_SKID   = 2;
  localparam int EGRESS_BUFFER  = 2;

  // ------------------------------------------------------------ link format
  localparam logic [12:0] TRAIN_MARK    = 13'h1C5B;
  localparam logic [15:0] TRAIN_FILL    = 16'hA55A;
  localparam logic [1:0]  TYPE_DATA     = 2'd0;
  localparam logic [1:0]  TYPE_CREDIT   = 2'd1;
  localparam int          TRAIN_FLITS   = 64;

  // ----------------------------------------------------------- register map
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_LINK_ENABLE     = 12'h004;
  localparam logic [11:0] REG_LINK_TRAINED    = 12'h008;
  localparam logic [11:0] REG_LINK_FAULT      = 12'h00C;
  localparam logic [11:0] REG_DOMAIN_STALL    = 12'h010;
  localparam logic [11:0] REG_PROTOCOL_ERRORS = 12'h014;
  localparam logic [11:0] REG_LINK_STATUS     = 12'h020;
  localparam logic [11:0] REG_DOMAIN_STATE    = 12'h040;
  localparam logic [31:0] ID_VALUE            = 32'h494C4201;

  // ------------------------------------------------------------ CRC-16-CCITT
  // Polynomial 0x1021, initial value 0xFFFF, no final inversion, bit 0 first.
  function automatic logic [15:0] crc16(input logic [239:0] bits);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 0; i < 240; i++) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // ----------------------------------------------------------- random source
  function automatic logic [63:0] xorshift64(input logic [63:0] state);
    logic [63:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

endpackage
