// ============================================================================
// ilb_registers.sv
// Control and status registers on core_clk
// ============================================================================

module ilb_registers
  import ilb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    access_valid,
  input  logic                    access_write,
  // Byte lanes are ignored and no writable field is wider than eight bits.
  // The low address bits and the upper write data are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             access_address,
  input  logic [31:0]             access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             access_rdata,

  input  logic [LINKS-1:0]        rx_trained,
  input  logic [LINKS-1:0]        far_trained,
  input  logic [LINKS-1:0]        link_fault,
  input  logic [LINKS-1:0][7:0]   crc_errors,

  input  logic [DOMAINS-1:0][7:0] head_sequence,
  input  logic [DOMAINS-1:0]      head_present,
  input  logic [DOMAINS-1:0]      stalled,
  input  logic [1:0]              protocol_error,
  input  logic [DOMAINS-1:0][7:0] next_sequence,
  input  logic [DOMAINS-1:0][5:0] outstanding,

  output logic [LINKS-1:0]        link_enable,
  output logic                    link_usable
);

  // --------------------------------------------------------------------------
  // Address map (word addresses)
  // --------------------------------------------------------------------------

  localparam logic [9:0]  WORD_ID              = 10'h000;
  localparam logic [9:0]  WORD_LINK_ENABLE     = 10'h001;
  localparam logic [9:0]  WORD_LINK_TRAINED    = 10'h002;
  localparam logic [9:0]  WORD_LINK_FAULT      = 10'h003;
  localparam logic [9:0]  WORD_DOMAIN_STALL    = 10'h004;
  localparam logic [9:0]  WORD_PROTOCOL_ERRORS = 10'h005;
  localparam logic [6:0]  BLOCK_LINK_STATUS    = 7'h01;
  localparam logic [6:0]  BLOCK_DOMAIN_STATE   = 7'h02;
  localparam logic [31:0] ID_VALUE             = 32'h494C4201;

  logic [9:0] word;
  logic [6:0] block;
  logic [2:0] entry;
  logic       write_access;

  assign word         = access_address[11:2];
  assign block        = word[9:3];
  assign entry        = word[2:0];
  assign write_access = access_valid && access_write;

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------

  logic [LINKS-1:0]   link_enable_q;
  logic [LINKS-1:0]   link_fault_q;
  logic [DOMAINS-1:0] domain_stall_q;
  logic [15:0]        protocol_errors_q;
  logic [1:0]         error_count;
  logic [16:0]        error_sum;

  assign error_count = {1'b0, protocol_error[0]} + {1'b0, protocol_error[1]};
  assign error_sum   = {1'b0, protocol_errors_q} + {15'd0, error_count};

  // Hardware sets win over a write-1 clear in the same cycle. A write to the
  // error count clears it but keeps the increments of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable_q     <= '1;
      link_fault_q      <= '0;
      domain_stall_q    <= '0;
      protocol_errors_q <= '0;
    end else begin
      if (write_access && word == WORD_LINK_ENABLE) begin
        link_enable_q <= access_wdata[LINKS-1:0];
      end

      if (write_access && word == WORD_LINK_FAULT) begin
        link_fault_q <= (link_fault_q & ~access_wdata[LINKS-1:0]) | link_fault;
      end else begin
        link_fault_q <= link_fault_q | link_fault;
      end

      if (write_access && word == WORD_DOMAIN_STALL) begin
        domain_stall_q <= (domain_stall_q & ~access_wdata[DOMAINS-1:0]) | stalled;
      end else begin
        domain_stall_q <= domain_stall_q | stalled;
      end

      if (write_access && word == WORD_PROTOCOL_ERRORS) begin
        protocol_errors_q <= {14'd0, error_count};
      end else if (error_sum[16]) begin
        protocol_errors_q <= '1;
      end else begin
        protocol_errors_q <= error_sum[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The status inputs come from every partition, so the read mux takes two
  // cycles. The first stage registers each group's field at the access
  // address, or 0 outside the group, and the second ORs the groups together.
  logic [LINKS-1:0] link_trained;
  logic [31:0]      word_value;
  logic [31:0]      link_value;
  logic [31:0]      domain_value;
  logic [31:0]      word_value_q;
  logic [31:0]      link_value_q;
  logic [31:0]      domain_value_q;
  logic             read_valid_q;
  logic [31:0]      rdata_q;

  assign link_trained = rx_trained & far_trained;

  // single words
  always_comb begin
    word_value = '0;
    if (word == WORD_ID) begin
      word_value = ID_VALUE;
    end else if (word == WORD_LINK_ENABLE) begin
      word_value[LINKS-1:0] = link_enable_q;
    end else if (word == WORD_LINK_TRAINED) begin
      word_value[LINKS-1:0] = link_trained;
    end else if (word == WORD_LINK_FAULT) begin
      word_value[LINKS-1:0] = link_fault_q;
    end else if (word == WORD_DOMAIN_STALL) begin
      word_value[DOMAINS-1:0] = domain_stall_q;
    end else if (word == WORD_PROTOCOL_ERRORS) begin
      word_value[15:0] = protocol_errors_q;
    end
  end

  // link status block
  always_comb begin
    link_value = '0;
    if (block == BLOCK_LINK_STATUS) begin
      link_value[0]    = rx_trained[entry];
      link_value[1]    = far_trained[entry];
      link_value[2]    = link_fault[entry];
      link_value[15:8] = crc_errors[entry];
    end
  end

  // domain state block
  always_comb begin
    domain_value = '0;
    if (block == BLOCK_DOMAIN_STATE) begin
      domain_value[7:0]   = head_sequence[entry];
      domain_value[8]     = head_present[entry];
      domain_value[9]     = stalled[entry];
      domain_value[23:16] = next_sequence[entry];
      domain_value[29:24] = outstanding[entry];
    end
  end

  // Stage 1 loads in every cycle. Only the value of the access cycle reaches
  // rdata_q, so a read returns the state from before a write in that cycle.
  always_ff @(posedge clk) begin
    word_value_q   <= word_value;
    link_value_q   <= link_value;
    domain_value_q <= domain_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      rdata_q      <= '0;
    end else begin
      read_valid_q <= access_valid;
      if (read_valid_q) begin
        rdata_q <= word_value_q | link_value_q | domain_value_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  logic link_usable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_usable_q <= 1'b0;
    end else begin
      link_usable_q <= |(link_trained & link_enable_q);
    end
  end

  assign access_rdata = rdata_q;
  assign link_enable  = link_enable_q;
  assign link_usable  = link_usable_q;

endmodule
