// ============================================================================
// xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

module xcheck_tb;

  localparam int RESET_CYCLES = 20;
  localparam int CHECK_CYCLES = 600;
  localparam int CONTROLS     = 5;

  // ---------------------------------------------------------------- clocks
  // Every clock runs at its own phase: core, lane and transmit clocks at a
  // period of 10, register and scan clocks at 100.
  logic        core_clk = 1'b0;
  logic        reg_clk  = 1'b0;
  logic        scan_clk = 1'b0;
  logic [31:0] rx_clk   = '0;
  logic [7:0]  tx_clk   = '0;

  always #5  core_clk = ~core_clk;
  always #50 reg_clk  = ~reg_clk;
  always #50 scan_clk = ~scan_clk;

  for (genvar lane = 0; lane < 32; lane++) begin : g_rx_clock
    initial begin
      #(1 + lane % 9);
      forever #5 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  for (genvar link = 0; link < 8; link++) begin : g_tx_clock
    initial begin
      #(2 + link % 7);
      forever #5 tx_clk[link] = ~tx_clk[link];
    end
  end

  // ---------------------------------------------------------------- inputs
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n  = 1'b0;
  logic [31:0] rx_rst_n   = '0;
  logic [7:0]  tx_rst_n   = '0;

  logic [15:0] tx_data [32];

  logic         in0_ready;
  logic         in1_ready;
  logic         out0_valid;
  logic         out1_valid;
  logic [255:0] out0_flit;
  logic [255:0] out1_flit;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  // Lanes are looped back, so the links train during the check.
  kerikeri_ilb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .in0_valid     (1'b0),
    .in0_ready     (in0_ready),
    .in0_flit      ('0),
    .in1_valid     (1'b0),
    .in1_ready     (in1_ready),
    .in1_flit      ('0),
    .out0_valid    (out0_valid),
    .out0_ready    (1'b1),
    .out0_flit     (out0_flit),
    .out1_valid    (out1_valid),
    .out1_ready    (1'b1),
    .out1_flit     (out1_flit),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'h000),
    .reg_wdata     (32'h0000_0000),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .rx_clk_0      (rx_clk[0]),
    .rx_clk_1      (rx_clk[1]),
    .rx_clk_2      (rx_clk[2]),
    .rx_clk_3      (rx_clk[3]),
    .rx_clk_4      (rx_clk[4]),
    .rx_clk_5      (rx_clk[5]),
    .rx_clk_6      (rx_clk[6]),
    .rx_clk_7      (rx_clk[7]),
    .rx_clk_8      (rx_clk[8]),
    .rx_clk_9      (rx_clk[9]),
    .rx_clk_10     (rx_clk[10]),
    .rx_clk_11     (rx_clk[11]),
    .rx_clk_12     (rx_clk[12]),
    .rx_clk_13     (rx_clk[13]),
    .rx_clk_14     (rx_clk[14]),
    .rx_clk_15     (rx_clk[15]),
    .rx_clk_16     (rx_clk[16]),
    .rx_clk_17     (rx_clk[17]),
    .rx_clk_18     (rx_clk[18]),
    .rx_clk_19     (rx_clk[19]),
    .rx_clk_20     (rx_clk[20]),
    .rx_clk_21     (rx_clk[21]),
    .rx_clk_22     (rx_clk[22]),
    .rx_clk_23     (rx_clk[23]),
    .rx_clk_24     (rx_clk[24]),
    .rx_clk_25     (rx_clk[25]),
    .rx_clk_26     (rx_clk[26]),
    .rx_clk_27     (rx_clk[27]),
    .rx_clk_28     (rx_clk[28]),
    .rx_clk_29     (rx_clk[29]),
    .rx_clk_30     (rx_clk[30]),
    .rx_clk_31     (rx_clk[31]),
    .rx_rst_n_0    (rx_rst_n[0]),
    .rx_rst_n_1    (rx_rst_n[1]),
    .rx_rst_n_2    (rx_rst_n[2]),
    .rx_rst_n_3    (rx_rst_n[3]),
    .rx_rst_n_4    (rx_rst_n[4]),
    .rx_rst_n_5    (rx_rst_n[5]),
    .rx_rst_n_6    (rx_rst_n[6]),
    .rx_rst_n_7    (rx_rst_n[7]),
    .rx_rst_n_8    (rx_rst_n[8]),
    .rx_rst_n_9    (rx_rst_n[9]),
    .rx_rst_n_10   (rx_rst_n[10]),
    .rx_rst_n_11   (rx_rst_n[11]),
    .rx_rst_n_12   (rx_rst_n[12]),
    .rx_rst_n_13   (rx_rst_n[13]),
    .rx_rst_n_14   (rx_rst_n[14]),
    .rx_rst_n_15   (rx_rst_n[15]),
    .rx_rst_n_16   (rx_rst_n[16]),
    .rx_rst_n_17   (rx_rst_n[17]),
    .rx_rst_n_18   (rx_rst_n[18]),
    .rx_rst_n_19   (rx_rst_n[19]),
    .rx_rst_n_20   (rx_rst_n[20]),
    .rx_rst_n_21   (rx_rst_n[21]),
    .rx_rst_n_22   (rx_rst_n[22]),
    .rx_rst_n_23   (rx_rst_n[23]),
    .rx_rst_n_24   (rx_rst_n[24]),
    .rx_rst_n_25   (rx_rst_n[25]),
    .rx_rst_n_26   (rx_rst_n[26]),
    .rx_rst_n_27   (rx_rst_n[27]),
    .rx_rst_n_28   (rx_rst_n[28]),
    .rx_rst_n_29   (rx_rst_n[29]),
    .rx_rst_n_30   (rx_rst_n[30]),
    .rx_rst_n_31   (rx_rst_n[31]),
    .rx_data_0     (tx_data[0]),
    .rx_data_1     (tx_data[1]),
    .rx_data_2     (tx_data[2]),
    .rx_data_3     (tx_data[3]),
    .rx_data_4     (tx_data[4]),
    .rx_data_5     (tx_data[5]),
    .rx_data_6     (tx_data[6]),
    .rx_data_7     (tx_data[7]),
    .rx_data_8     (tx_data[8]),
    .rx_data_9     (tx_data[9]),
    .rx_data_10    (tx_data[10]),
    .rx_data_11    (tx_data[11]),
    .rx_data_12    (tx_data[12]),
    .rx_data_13    (tx_data[13]),
    .rx_data_14    (tx_data[14]),
    .rx_data_15    (tx_data[15]),
    .rx_data_16    (tx_data[16]),
    .rx_data_17    (tx_data[17]),
    .rx_data_18    (tx_data[18]),
    .rx_data_19    (tx_data[19]),
    .rx_data_20    (tx_data[20]),
    .rx_data_21    (tx_data[21]),
    .rx_data_22    (tx_data[22]),
    .rx_data_23    (tx_data[23]),
    .rx_data_24    (tx_data[24]),
    .rx_data_25    (tx_data[25]),
    .rx_data_26    (tx_data[26]),
    .rx_data_27    (tx_data[27]),
    .rx_data_28    (tx_data[28]),
    .rx_data_29    (tx_data[29]),
    .rx_data_30    (tx_data[30]),
    .rx_data_31    (tx_data[31]),
    .tx_clk_0      (tx_clk[0]),
    .tx_clk_1      (tx_clk[1]),
    .tx_clk_2      (tx_clk[2]),
    .tx_clk_3      (tx_clk[3]),
    .tx_clk_4      (tx_clk[4]),
    .tx_clk_5      (tx_clk[5]),
    .tx_clk_6      (tx_clk[6]),
    .tx_clk_7      (tx_clk[7]),
    .tx_rst_n_0    (tx_rst_n[0]),
    .tx_rst_n_1    (tx_rst_n[1]),
    .tx_rst_n_2    (tx_rst_n[2]),
    .tx_rst_n_3    (tx_rst_n[3]),
    .tx_rst_n_4    (tx_rst_n[4]),
    .tx_rst_n_5    (tx_rst_n[5]),
    .tx_rst_n_6    (tx_rst_n[6]),
    .tx_rst_n_7    (tx_rst_n[7]),
    .tx_data_0     (tx_data[0]),
    .tx_data_1     (tx_data[1]),
    .tx_data_2     (tx_data[2]),
    .tx_data_3     (tx_data[3]),
    .tx_data_4     (tx_data[4]),
    .tx_data_5     (tx_data[5]),
    .tx_data_6     (tx_data[6]),
    .tx_data_7     (tx_data[7]),
    .tx_data_8     (tx_data[8]),
    .tx_data_9     (tx_data[9]),
    .tx_data_10    (tx_data[10]),
    .tx_data_11    (tx_data[11]),
    .tx_data_12    (tx_data[12]),
    .tx_data_13    (tx_data[13]),
    .tx_data_14    (tx_data[14]),
    .tx_data_15    (tx_data[15]),
    .tx_data_16    (tx_data[16]),
    .tx_data_17    (tx_data[17]),
    .tx_data_18    (tx_data[18]),
    .tx_data_19    (tx_data[19]),
    .tx_data_20    (tx_data[20]),
    .tx_data_21    (tx_data[21]),
    .tx_data_22    (tx_data[22]),
    .tx_data_23    (tx_data[23]),
    .tx_data_24    (tx_data[24]),
    .tx_data_25    (tx_data[25]),
    .tx_data_26    (tx_data[26]),
    .tx_data_27    (tx_data[27]),
    .tx_data_28    (tx_data[28]),
    .tx_data_29    (tx_data[29]),
    .tx_data_30    (tx_data[30]),
    .tx_data_31    (tx_data[31])
  );

  // ---------------------------------------------------------------- check
  string names [CONTROLS] = '{"in0_ready", "in1_ready", "out0_valid", "out1_valid", "reg_ack"};
  int    unknown [CONTROLS];
  int    first [CONTROLS];
  logic  control [CONTROLS];

  assign control[0] = in0_ready;
  assign control[1] = in1_ready;
  assign control[2] = out0_valid;
  assign control[3] = out1_valid;
  assign control[4] = reg_ack;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      first[index]   = -1;
    end

    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    rx_rst_n   = '1;
    tx_rst_n   = '1;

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
