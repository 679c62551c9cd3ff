// ============================================================================
// ilb_reg_port.sv
// Four-phase register port between reg_clk and core_clk
// ============================================================================

module ilb_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // --------------------------------------------------------------------------
  // reg_clk side
  // --------------------------------------------------------------------------

  logic        request_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        done_reg;
  logic        request_core;
  logic        done_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      ack_q     <= 1'b0;
      rdata_q   <= '0;
    end else begin
      request_q <= reg_req;
      ack_q     <= done_reg;
      if (done_reg && !ack_q) begin
        rdata_q <= access_rdata;
      end
    end
  end

  // qualified data, held while the request is up
  always_ff @(posedge reg_clk) begin
    write_q   <= reg_write;
    address_q <= reg_addr;
    wdata_q   <= reg_wdata;
  end

  ilb_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk (reg_clk),
    .d   (done_q),
    .q   (done_reg)
  );

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

  // --------------------------------------------------------------------------
  // core_clk side
  // --------------------------------------------------------------------------

  ilb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_core)
  );

  // One access per rising request. The done flag holds until the request
  // falls, and access_rdata holds until the next access. The synchronizer
  // has no reset, so the access is also gated by the reset itself.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= request_core;
    end
  end

  assign access_valid   = core_rst_n && request_core && !done_q;
  assign access_write   = write_q;
  assign access_address = address_q;
  assign access_wdata   = wdata_q;

endmodule
