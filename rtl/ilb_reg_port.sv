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

  // The request fields are copied into core_clk as the synchronized request
  // rises, and the access is issued from the copies one cycle later. Every
  // reg_clk to core_clk path then runs from register to register, through
  // the load mux of the copies at most.
  logic        taken_q;
  logic        request_rise;
  logic        issue_q;
  logic        read_pending_q;
  logic        access_write_q;
  logic [11:0] access_address_q;
  logic [31:0] access_wdata_q;

  assign request_rise = request_core && !taken_q;

  always_ff @(posedge core_clk) begin
    if (request_rise) begin
      access_write_q   <= write_q;
      access_address_q <= address_q;
      access_wdata_q   <= wdata_q;
    end
  end

  // one access per rising request
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      taken_q <= 1'b0;
      issue_q <= 1'b0;
    end else begin
      taken_q <= request_core;
      issue_q <= request_rise;
    end
  end

  // ilb_registers takes two cycles after the access to form access_rdata, so
  // the done flag rises with its second stage. The flag holds until the
  // request falls, and access_rdata holds until the next access.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pending_q <= 1'b0;
      done_q         <= 1'b0;
    end else begin
      read_pending_q <= issue_q;
      done_q         <= request_core && (done_q || read_pending_q);
    end
  end

  assign access_valid   = issue_q;
  assign access_write   = access_write_q;
  assign access_address = access_address_q;
  assign access_wdata   = access_wdata_q;

endmodule
