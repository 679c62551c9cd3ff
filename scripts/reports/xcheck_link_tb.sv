// ============================================================================
// xcheck_link_tb.sv
// Four-state check of the partition's control outputs
// ============================================================================

module xcheck_link_tb;

  localparam int RESET_CYCLES = 20;
  localparam int CHECK_CYCLES = 600;
  localparam int CONTROLS     = 11;

  // ---------------------------------------------------------------- clocks
  // Core, lane and transmit clocks run at a period of 10, each at its own
  // phase. The top holds scan_clk low in func.
  logic       core_clk = 1'b0;
  logic       tx_clk   = 1'b0;
  logic [3:0] rx_clk   = '0;

  always #5 core_clk = ~core_clk;

  initial begin
    #3;
    forever #5 tx_clk = ~tx_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(1 + 2 * lane);
      forever #5 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // ---------------------------------------------------------------- inputs
  logic       core_rst_n = 1'b0;
  logic       tx_rst_n   = 1'b0;
  logic [3:0] rx_rst_n   = '0;

  logic [15:0]  tx_data [4];
  logic         sel_slot_free;
  logic         sel_ready;
  logic [3:0]   sel_credit_0;
  logic [3:0]   sel_credit_1;
  logic         sel_window_valid;
  logic [2:0]   sel_window_domain;
  logic [5:0]   sel_window_total;
  logic [1:0]   rsq_request;
  logic         rsq_valid;
  logic         rsq_last;
  logic         rsq_port;
  logic [127:0] rsq_data;
  logic         csr_rx_trained;
  logic         csr_far_trained;
  logic         csr_fault;
  logic [7:0]   csr_crc_errors;
  logic [3:0]   scan_out;

  // Lanes are looped back, so the link trains against itself.
  ilb_link dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_rst_n),
    .rx_clk_0          (rx_clk[0]),
    .rx_clk_1          (rx_clk[1]),
    .rx_clk_2          (rx_clk[2]),
    .rx_clk_3          (rx_clk[3]),
    .rx_rst_n_0        (rx_rst_n[0]),
    .rx_rst_n_1        (rx_rst_n[1]),
    .rx_rst_n_2        (rx_rst_n[2]),
    .rx_rst_n_3        (rx_rst_n[3]),
    .rx_data_0         (tx_data[0]),
    .rx_data_1         (tx_data[1]),
    .rx_data_2         (tx_data[2]),
    .rx_data_3         (tx_data[3]),
    .tx_data_0         (tx_data[0]),
    .tx_data_1         (tx_data[1]),
    .tx_data_2         (tx_data[2]),
    .tx_data_3         (tx_data[3]),
    .sel_valid         (1'b0),
    .sel_last          (1'b0),
    .sel_data          ('0),
    .sel_slot_free     (sel_slot_free),
    .sel_ready         (sel_ready),
    .sel_credit_0      (sel_credit_0),
    .sel_credit_1      (sel_credit_1),
    .sel_window_valid  (sel_window_valid),
    .sel_window_domain (sel_window_domain),
    .sel_window_total  (sel_window_total),
    .rsq_request       (rsq_request),
    .rsq_grant_valid   (1'b0),
    .rsq_grant_port    (1'b0),
    .rsq_valid         (rsq_valid),
    .rsq_last          (rsq_last),
    .rsq_port          (rsq_port),
    .rsq_data          (rsq_data),
    .csr_rx_trained    (csr_rx_trained),
    .csr_far_trained   (csr_far_trained),
    .csr_fault         (csr_fault),
    .csr_crc_errors    (csr_crc_errors),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (4'h0),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------- check
  string names [CONTROLS] = '{"sel_slot_free", "sel_ready", "sel_window_valid", "rsq_request[0]",
                              "rsq_request[1]", "rsq_valid", "rsq_last", "rsq_port",
                              "csr_rx_trained", "csr_far_trained", "csr_fault"};
  int    unknown [CONTROLS];
  int    first [CONTROLS];
  logic  control [CONTROLS];

  assign control[0]  = sel_slot_free;
  assign control[1]  = sel_ready;
  assign control[2]  = sel_window_valid;
  assign control[3]  = rsq_request[0];
  assign control[4]  = rsq_request[1];
  assign control[5]  = rsq_valid;
  assign control[6]  = rsq_last;
  assign control[7]  = rsq_port;
  assign control[8]  = csr_rx_trained;
  assign control[9]  = csr_far_trained;
  assign control[10] = csr_fault;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      first[index]   = -1;
    end

    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    tx_rst_n   = 1'b1;
    rx_rst_n   = '1;

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          unknown[index]++;
          if (first[index] < 0) begin
            first[index] = $time;
          end
        end
      end
    end

    for (int index = 0; index < CONTROLS; index++) begin
      $display("XCHECK %s %0d %0d %0d %b", names[index], CHECK_CYCLES, unknown[index], first[index], control[index]);
    end
    $display("XCHECK DONE");
    $finish;
  end

endmodule
