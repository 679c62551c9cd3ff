// ============================================================================
// ilb_rx_lane.sv
// Lane elastic buffer from lane clock to core clock
// ============================================================================

module ilb_rx_lane
  import ilb_pkg::*;
(
  input  logic                 lane_clk,
  input  logic                 lane_rst_n,
  input  logic [LANE_BITS-1:0] rx_data,

  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 read,
  output logic [LANE_BITS-1:0] word,
  output logic                 error
);

  // The two pointer synchronizers put three words between the write and read
  // views of the fill. Reading starts at a read-side fill of 3, which leaves
  // the write side at 6 of 8, so half a cycle of phase wander either way
  // moves both views by one word without reaching empty or full. A read-side
  // fill of 5 puts the write side at 8, where it refuses words.
  localparam logic [3:0] START_FILL = 4'd3;
  localparam logic [3:0] HIGH_FILL  = 4'd5;

  logic [LANE_BITS-1:0] rx_data_q;
  logic [3:0]           fill;
  logic                 empty;
  logic                 running_q;
  logic                 start;
  logic                 read_enable;
  logic                 error_q;

  // lane clock side
  always_ff @(posedge lane_clk) begin
    rx_data_q <= rx_data;
  end

  // The write side runs free from its reset, and the fill is judged on the
  // read side only, so the write-side status is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  ilb_async_fifo #(
    .WIDTH (LANE_BITS)
  ) u_buffer (
    .wr_clk   (lane_clk),
    .wr_rst_n (lane_rst_n),
    .wr_en    (1'b1),
    .wr_data  (rx_data_q),
    .wr_full  (),
    .wr_count (),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (read_enable),
    .rd_data  (word),
    .rd_empty (empty),
    .rd_count (fill)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // read control
  assign start       = !running_q && (fill >= START_FILL);
  assign read_enable = running_q || start;
  assign read        = read_enable && !empty;

  // An underflow stops reading until the start fill is back, which
  // recenters the buffer.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running_q <= 1'b0;
    end else if (running_q && empty) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_q <= 1'b0;
    end else begin
      error_q <= running_q && (empty || (fill >= HIGH_FILL));
    end
  end

  assign error = error_q;

endmodule
