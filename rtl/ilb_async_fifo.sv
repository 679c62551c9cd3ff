// ============================================================================
// ilb_async_fifo.sv
// Eight-entry Gray pointer FIFO between two clocks
// ============================================================================

module ilb_async_fifo #(
  parameter int WIDTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [3:0]       wr_count,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic [3:0]       rd_count
);

  logic [WIDTH-1:0] entry_q [8];

  logic [2:0] wr_address_q;
  logic [3:0] wr_gray_q;
  logic [2:0] rd_address_q;
  logic [3:0] rd_gray_q;
  logic [3:0] wr_gray_rd;
  logic [3:0] rd_gray_wr;
  logic [3:0] wr_bin;
  logic [3:0] rd_bin;
  logic [3:0] wr_bin_rd;
  logic [3:0] rd_bin_wr;
  logic [3:0] rd_bin_kept_q [2];
  logic [3:0] wr_bin_next;
  logic [3:0] rd_bin_next;
  logic       wr_push;
  logic       rd_pop;

  // Each pointer is a Gray register plus a binary copy of its three low bits
  // only. A full binary copy would equal the Gray register in its top bit,
  // and synthesis would merge the two, so that bus bit would leave a loaded
  // counter flop and arrive late.

  // write side
  assign wr_bin      = {wr_gray_q[3], wr_address_q};
  assign wr_bin_next = wr_bin + 4'd1;
  assign wr_push     = wr_en && !wr_full;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_address_q <= 3'd0;
      wr_gray_q    <= 4'd0;
    end else if (wr_push) begin
      wr_address_q <= wr_bin_next[2:0];
      wr_gray_q    <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      entry_q[wr_address_q] <= wr_data;
    end
  end

  ilb_sync #(
    .WIDTH (4)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_wr)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rd_bin_wr[i] = ^(rd_gray_wr >> i);
    end
  end

  // In reset the count uses the read pointer seen two cycles before, since
  // the read side may clear its pointer before this side enters reset and
  // the cleared pointer must not reach a count taken in reset.
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n) begin
      rd_bin_kept_q[0] <= rd_bin_wr;
      rd_bin_kept_q[1] <= rd_bin_kept_q[0];
    end
  end

  assign wr_count = wr_bin - (wr_rst_n ? rd_bin_wr : rd_bin_kept_q[1]);
  assign wr_full  = wr_count[3];

  // read side
  assign rd_bin      = {rd_gray_q[3], rd_address_q};
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_pop      = rd_en && !rd_empty;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_address_q <= 3'd0;
      rd_gray_q    <= 4'd0;
    end else if (rd_pop) begin
      rd_address_q <= rd_bin_next[2:0];
      rd_gray_q    <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  ilb_sync #(
    .WIDTH (4)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_rd)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wr_bin_rd[i] = ^(wr_gray_rd >> i);
    end
  end

  assign rd_count = wr_bin_rd - rd_bin;
  assign rd_empty = (rd_count == 4'd0);
  assign rd_data  = entry_q[rd_address_q];

endmodule
