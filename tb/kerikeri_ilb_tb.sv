// ============================================================================
// kerikeri_ilb_tb.sv
// Self-checking loopback testbench of the bridge
// ============================================================================

`timescale 1ns/1ps

module kerikeri_ilb_tb;

  import kerikeri_ilb_tb_pkg::*;

  // ============================================================== settings

  localparam real GRID_NS         = 0.05;
  localparam real LANE_LAUNCH_NS  = 0.10;
  localparam real REG_HALF_NS     = 5.0;
  localparam real REG_SAMPLE_NS   = 1.0;
  localparam real REG_DRIVE_NS    = 2.0;
  localparam int  REG_TIMEOUT     = 40;
  localparam int  PRINTED_ERRORS  = 30;
  localparam int  MAX_ERRORS      = 2000;
  localparam int  READY_QUIET     = 16;
  localparam int  STALL_CYCLES    = 1024;
  localparam int  MEASURE_WINDOW  = 8192;
  localparam int  FLITS_GOAL      = 1995;
  localparam int  LATENCY_LIMIT   = 12;
  localparam int  FAIR_PERCENT    = 40;
  localparam int  BURST_FLITS     = 24;
  localparam int  PAIR_FLITS      = 14;
  localparam int  PAIR_CYCLES     = 20;
  localparam int  LONE_FLITS      = 10;
  localparam int  LONE_SPACING    = 120;
  localparam int  PORT_GOAL       = 950;
  localparam int  NOISE_FIRST     = 20;
  localparam int  NOISE_TOTAL     = 270;

  // front end of the latest lane, launch edge to leaving deskew
  localparam int  CROSSING_MIN    = 6;
  localparam int  CROSSING_MAX    = 7;
  localparam int  DESKEW_SPARE    = 2;
  localparam int  DESKEW_EXIT     = 1;
  localparam int  FRONT_END_MIN   = CROSSING_MIN + DESKEW_EXIT;
  localparam int  FRONT_END_MAX   = CROSSING_MAX + DESKEW_SPARE + DESKEW_EXIT;

  // stall detector, from the last word of the first later flit
  localparam int  PRESENT_CYCLES  = 8;
  localparam int  STALL_EARLY     = 12;
  localparam int  STALL_LATE      = 40;
  localparam real REG_TO_SAMPLE   = 18.0;

  // lane reset released just after an index-0 mark
  localparam int  MARK_WORDS      = 32;
  localparam int  TRAIN_LATE      = 40;

  // transmit resets of links 0 to 6 swept across one flit's pick
  localparam int  COMMON_FIRST    = -6;
  localparam int  COMMON_LAST     = 5;
  localparam int  COMMON_SPACING  = 150;

  // transmit reset of link 3 swept across one flit's framing
  localparam int  FRAMING_FIRST   = 8;
  localparam int  FRAMING_LAST    = 24;

  // Transmit resets of link 0 with tx_clk running, swept across one flit in
  // the transmit FIFO. Each fall comes just after a core edge and 0.25 ns
  // ahead of a tx_clk edge.
  localparam int  LONE_FIRST      = 0;
  localparam int  LONE_LAST       = 23;
  localparam int  LONE_RESET      = 20;
  localparam real LONE_FALL_NS    = 0.05;
  localparam real LONE_LAG_NS     = 0.30;

  // 20-cycle transmit resets of link 0 in traffic, one per FIFO pointer value
  localparam int  TRAFFIC_RESETS  = 16;
  localparam int  TRAFFIC_WAIT    = 50;

  // short reset pulses, 0.875 ns after a core edge with tx_clk 0.75 ns after
  localparam real PULSE_FALL_NS   = 0.875;
  localparam real PULSE_LAG_NS    = 0.75;
  localparam real PULSE_NS [4]    = '{1.0, 1.5, 1.75, 2.0};
  localparam real CORE_PULSE_NS [2] = '{1.0, 1.75};
  localparam real LANE_PULSE_NS   = 1.75;

  // core resets inside one core cycle, as fractions of the period
  localparam real INSIDE_FALL [3] = '{0.125, 0.375, 0.625};
  localparam real INSIDE_WIDTH    = 0.25;

  // early move of one lane past the elastic buffer's margin
  localparam int  GAIN_LANE       = 1;
  localparam int  GAIN_PER_CYCLE  = 4;
  localparam int  GAIN_TOTAL      = 40;
  localparam int  GAIN_SETTLE     = 30;

  // Power-up with the transmit clocks of links 0 to 3 and the lane clocks
  // of links 4 to 6 started only after every reset has risen
  localparam logic [7:0] LATE_TRANSMIT     = 8'h0F;
  localparam logic [7:0] LATE_LANES        = 8'h70;
  localparam int         LATE_RISE_CYCLES  = 300;
  localparam int         LATE_START_CYCLES = 3000;

  // traffic and egress ready patterns
  localparam int TRAFFIC_SPLIT  = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_PORT0  = 2;
  localparam int TRAFFIC_SINGLE = 3;
  localparam int TRAFFIC_PORT1  = 4;

  localparam int READY_ALWAYS     = 0;
  localparam int READY_RANDOM     = 1;
  localparam int READY_HOLD_BOTH  = 2;
  localparam int READY_HOLD_PORT1 = 3;
  localparam int READY_TOGGLE     = 4;

  // lane word marks
  localparam logic [1:0] TAG_NONE    = 2'd0;
  localparam logic [1:0] TAG_LAST    = 2'd1;
  localparam logic [1:0] TAG_CORRUPT = 2'd2;
  localparam logic [1:0] TAG_TYPE    = 2'd3;

  // ============================================================== signals

  // clocks, resets and scan
  logic         core_clk       = 1'b0;
  logic         core_rst_n     = 1'b1;
  logic         reg_clk        = 1'b0;
  logic         reg_rst_n      = 1'b1;
  logic         scan_clk       = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [7:0]   scan_out;

  // fabric ports
  logic         ingress_valid [2] = '{default: 1'b0};
  logic         ingress_ready [2];
  logic [255:0] ingress_flit  [2] = '{default: '0};
  logic         egress_valid  [2];
  logic         egress_ready  [2] = '{default: 1'b0};
  logic [255:0] egress_flit   [2];

  // register port
  logic         reg_req        = 1'b0;
  logic         reg_write      = 1'b0;
  logic [11:0]  reg_addr       = '0;
  logic [31:0]  reg_wdata      = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // lanes
  logic         tx_clk   [LINKS] = '{default: 1'b0};
  logic         tx_rst_n [LINKS] = '{default: 1'b1};
  logic         rx_clk   [LANES] = '{default: 1'b0};
  logic         rx_rst_n [LANES] = '{default: 1'b1};
  logic [15:0]  rx_data  [LANES] = '{default: '0};
  logic [15:0]  tx_data  [LANES];

  // ============================================================== design

  kerikeri_ilb dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),

    .in0_valid  (ingress_valid[0]),
    .in0_ready  (ingress_ready[0]),
    .in0_flit   (ingress_flit[0]),
    .in1_valid  (ingress_valid[1]),
    .in1_ready  (ingress_ready[1]),
    .in1_flit   (ingress_flit[1]),

    .out0_valid (egress_valid[0]),
    .out0_ready (egress_ready[0]),
    .out0_flit  (egress_flit[0]),
    .out1_valid (egress_valid[1]),
    .out1_ready (egress_ready[1]),
    .out1_flit  (egress_flit[1]),

    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),

    .rx_clk_0  (rx_clk[0]),   .rx_rst_n_0  (rx_rst_n[0]),   .rx_data_0  (rx_data[0]),   .tx_data_0  (tx_data[0]),
    .rx_clk_1  (rx_clk[1]),   .rx_rst_n_1  (rx_rst_n[1]),   .rx_data_1  (rx_data[1]),   .tx_data_1  (tx_data[1]),
    .rx_clk_2  (rx_clk[2]),   .rx_rst_n_2  (rx_rst_n[2]),   .rx_data_2  (rx_data[2]),   .tx_data_2  (tx_data[2]),
    .rx_clk_3  (rx_clk[3]),   .rx_rst_n_3  (rx_rst_n[3]),   .rx_data_3  (rx_data[3]),   .tx_data_3  (tx_data[3]),
    .rx_clk_4  (rx_clk[4]),   .rx_rst_n_4  (rx_rst_n[4]),   .rx_data_4  (rx_data[4]),   .tx_data_4  (tx_data[4]),
    .rx_clk_5  (rx_clk[5]),   .rx_rst_n_5  (rx_rst_n[5]),   .rx_data_5  (rx_data[5]),   .tx_data_5  (tx_data[5]),
    .rx_clk_6  (rx_clk[6]),   .rx_rst_n_6  (rx_rst_n[6]),   .rx_data_6  (rx_data[6]),   .tx_data_6  (tx_data[6]),
    .rx_clk_7  (rx_clk[7]),   .rx_rst_n_7  (rx_rst_n[7]),   .rx_data_7  (rx_data[7]),   .tx_data_7  (tx_data[7]),
    .rx_clk_8  (rx_clk[8]),   .rx_rst_n_8  (rx_rst_n[8]),   .rx_data_8  (rx_data[8]),   .tx_data_8  (tx_data[8]),
    .rx_clk_9  (rx_clk[9]),   .rx_rst_n_9  (rx_rst_n[9]),   .rx_data_9  (rx_data[9]),   .tx_data_9  (tx_data[9]),
    .rx_clk_10 (rx_clk[10]),  .rx_rst_n_10 (rx_rst_n[10]),  .rx_data_10 (rx_data[10]),  .tx_data_10 (tx_data[10]),
    .rx_clk_11 (rx_clk[11]),  .rx_rst_n_11 (rx_rst_n[11]),  .rx_data_11 (rx_data[11]),  .tx_data_11 (tx_data[11]),
    .rx_clk_12 (rx_clk[12]),  .rx_rst_n_12 (rx_rst_n[12]),  .rx_data_12 (rx_data[12]),  .tx_data_12 (tx_data[12]),
    .rx_clk_13 (rx_clk[13]),  .rx_rst_n_13 (rx_rst_n[13]),  .rx_data_13 (rx_data[13]),  .tx_data_13 (tx_data[13]),
    .rx_clk_14 (rx_clk[14]),  .rx_rst_n_14 (rx_rst_n[14]),  .rx_data_14 (rx_data[14]),  .tx_data_14 (tx_data[14]),
    .rx_clk_15 (rx_clk[15]),  .rx_rst_n_15 (rx_rst_n[15]),  .rx_data_15 (rx_data[15]),  .tx_data_15 (tx_data[15]),
    .rx_clk_16 (rx_clk[16]),  .rx_rst_n_16 (rx_rst_n[16]),  .rx_data_16 (rx_data[16]),  .tx_data_16 (tx_data[16]),
    .rx_clk_17 (rx_clk[17]),  .rx_rst_n_17 (rx_rst_n[17]),  .rx_data_17 (rx_data[17]),  .tx_data_17 (tx_data[17]),
    .rx_clk_18 (rx_clk[18]),  .rx_rst_n_18 (rx_rst_n[18]),  .rx_data_18 (rx_data[18]),  .tx_data_18 (tx_data[18]),
    .rx_clk_19 (rx_clk[19]),  .rx_rst_n_19 (rx_rst_n[19]),  .rx_data_19 (rx_data[19]),  .tx_data_19 (tx_data[19]),
    .rx_clk_20 (rx_clk[20]),  .rx_rst_n_20 (rx_rst_n[20]),  .rx_data_20 (rx_data[20]),  .tx_data_20 (tx_data[20]),
    .rx_clk_21 (rx_clk[21]),  .rx_rst_n_21 (rx_rst_n[21]),  .rx_data_21 (rx_data[21]),  .tx_data_21 (tx_data[21]),
    .rx_clk_22 (rx_clk[22]),  .rx_rst_n_22 (rx_rst_n[22]),  .rx_data_22 (rx_data[22]),  .tx_data_22 (tx_data[22]),
    .rx_clk_23 (rx_clk[23]),  .rx_rst_n_23 (rx_rst_n[23]),  .rx_data_23 (rx_data[23]),  .tx_data_23 (tx_data[23]),
    .rx_clk_24 (rx_clk[24]),  .rx_rst_n_24 (rx_rst_n[24]),  .rx_data_24 (rx_data[24]),  .tx_data_24 (tx_data[24]),
    .rx_clk_25 (rx_clk[25]),  .rx_rst_n_25 (rx_rst_n[25]),  .rx_data_25 (rx_data[25]),  .tx_data_25 (tx_data[25]),
    .rx_clk_26 (rx_clk[26]),  .rx_rst_n_26 (rx_rst_n[26]),  .rx_data_26 (rx_data[26]),  .tx_data_26 (tx_data[26]),
    .rx_clk_27 (rx_clk[27]),  .rx_rst_n_27 (rx_rst_n[27]),  .rx_data_27 (rx_data[27]),  .tx_data_27 (tx_data[27]),
    .rx_clk_28 (rx_clk[28]),  .rx_rst_n_28 (rx_rst_n[28]),  .rx_data_28 (rx_data[28]),  .tx_data_28 (tx_data[28]),
    .rx_clk_29 (rx_clk[29]),  .rx_rst_n_29 (rx_rst_n[29]),  .rx_data_29 (rx_data[29]),  .tx_data_29 (tx_data[29]),
    .rx_clk_30 (rx_clk[30]),  .rx_rst_n_30 (rx_rst_n[30]),  .rx_data_30 (rx_data[30]),  .tx_data_30 (tx_data[30]),
    .rx_clk_31 (rx_clk[31]),  .rx_rst_n_31 (rx_rst_n[31]),  .rx_data_31 (rx_data[31]),  .tx_data_31 (tx_data[31]),

    .tx_clk_0  (tx_clk[0]),   .tx_rst_n_0  (tx_rst_n[0]),
    .tx_clk_1  (tx_clk[1]),   .tx_rst_n_1  (tx_rst_n[1]),
    .tx_clk_2  (tx_clk[2]),   .tx_rst_n_2  (tx_rst_n[2]),
    .tx_clk_3  (tx_clk[3]),   .tx_rst_n_3  (tx_rst_n[3]),
    .tx_clk_4  (tx_clk[4]),   .tx_rst_n_4  (tx_rst_n[4]),
    .tx_clk_5  (tx_clk[5]),   .tx_rst_n_5  (tx_rst_n[5]),
    .tx_clk_6  (tx_clk[6]),   .tx_rst_n_6  (tx_rst_n[6]),
    .tx_clk_7  (tx_clk[7]),   .tx_rst_n_7  (tx_rst_n[7])
  );

  // ============================================================== run state

  string       test_name      = "workload";
  bit          config_done    = 1'b0;
  int          error_count    = 0;
  logic [63:0] random_state   = 64'h0;
  real         core_period_ns = 1.0;
  real         watchdog_ns    = 40000.0;
  bit          trace          = 1'b0;
  longint      cycle          = 0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= PRINTED_ERRORS) begin
      $display("[%0.2f ns] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state = xorshift64(random_state);
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  // ============================================================== clocks

  // A stopped clock finishes its high phase, so it always stops low.
  bit core_clock_run = 1'b1;
  bit reg_clock_run  = 1'b1;

  initial begin : core_clock
    wait (config_done);
    forever begin
      #(core_period_ns / 2.0);
      if (core_clock_run || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  real reg_clock_shift_ns = 0.0;

  initial begin : register_clock
    real half_ns;
    #0.25;
    forever begin
      half_ns = REG_HALF_NS + reg_clock_shift_ns;
      reg_clock_shift_ns = 0.0;
      #(half_ns);
      if (reg_clock_run || reg_clk) begin
        reg_clk = ~reg_clk;
      end
    end
  end

  real scan_rise_ns = 0.0;

  initial begin : scan_clock
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
      if (scan_clk) begin
        scan_rise_ns = $realtime;
      end
    end
  end

  // the register port's root takes scan_clk in scan_mode
  logic reg_port_clk;
  assign reg_port_clk = scan_mode ? scan_clk : reg_clk;

  // ============================================================== lane model
  // Each lane is a word queue from the link's transmit clock to the lane's
  // receive clock, prefilled with the PHY latency plus the lane skew. It
  // counts words, not time, because a recovered clock drifts against the
  // core but never against its own data. Both ends run on free copies of
  // the clocks, so a port clock stopped in reset loses no word.

  typedef struct packed {
    logic [15:0] data;
    logic [1:0]  tag;
  } lane_word_t;

  lane_word_t lane_queue [LANES][$];

  int  lane_skew    [LANES] = '{default: 0};
  int  phase_low    [LANES] = '{default: 0};
  int  phase_high   [LANES] = '{default: 19};
  int  phase_now    [LANES] = '{default: 0};
  bit  rx_clock_run [LANES] = '{default: 1'b1};
  int  gain_left    [LANES] = '{default: 0};
  int  tx_phase     [LINKS] = '{default: 0};
  bit  tx_clock_run [LINKS] = '{default: 1'b1};
  real tx_half_ns   [LINKS] = '{default: 0.5};
  real tx_delay_ns  [LINKS] = '{default: 0.0};
  bit  tx_unframed  [LINKS] = '{default: 1'b0};

  // phase wander in steps of GRID_NS, within each lane's band
  function automatic int drift_step(input int lane);
    int step;
    step = 0;
    if (random_below(24) == 0) begin
      step = (random_below(2) == 0) ? 1 : -1;
      if (phase_now[lane] + step > phase_high[lane] || phase_now[lane] + step < phase_low[lane]) begin
        step = -step;
      end
      phase_now[lane] = phase_now[lane] + step;
    end
    return step;
  endfunction

  // Early move in grid steps, taken from the low phase. The wander band
  // moves with the lane to keep the wander around the new phase.
  function automatic int gain_step(input int lane);
    int step;
    step = 0;
    if (gain_left[lane] > 0) begin
      step = (gain_left[lane] < GAIN_PER_CYCLE) ? gain_left[lane] : GAIN_PER_CYCLE;
      gain_left[lane] = gain_left[lane] - step;
      phase_low[lane] = phase_low[lane] - step;
      phase_high[lane] = phase_high[lane] - step;
      phase_now[lane] = phase_now[lane] - step;
    end
    return step;
  endfunction

  // latency and error-injection marks
  longint latency_watch_id    = -1;
  int     latency_lanes_seen  = 0;
  real    latency_last_word   = 0.0;
  int     latency_link        = -1;
  real    latency_out_time    = 0.0;
  bit     latency_delivered   = 1'b0;
  longint corrupt_id          = -1;
  bit     corrupt_tagged      = 1'b0;
  bit     corrupt_done        = 1'b0;
  int     corrupt_link        = -1;
  int     corrupt_domain      = -1;
  int     corrupt_seq         = -1;
  int     type_link           = -1;
  bit     type_done           = 1'b0;
  longint repeat_id           = -1;
  bit     repeat_done         = 1'b0;
  bit     alias_armed         = 1'b0;
  bit     alias_done          = 1'b0;
  int     alias_domain        = 0;
  logic [7:0] alias_seq       = '0;
  int     alias_link          = -1;
  int     noise_left          [LINKS] = '{default: 0};
  int     noise_streak        [LINKS] = '{default: 0};
  int     release_lane        = -1;
  real    release_mark_ns     = 0.0;
  longint route_id            = -1;
  int     route_link          = -1;
  int     mark_link           = -1;
  logic [2:0] mark_index      = '0;
  bit     mark_done           = 1'b0;
  int     error_run_link      = -1;
  bit     error_run_done      = 1'b0;
  int     fill_run_link       = -1;
  int     fill_run_from       = 0;
  int     fill_run_count      = 0;
  bit     fill_run_done       = 1'b0;
  int     untrained_link      = -1;
  int     untrained_left      = 0;
  bit     untrained_crc       = 1'b0;
  int     stale_link          = -1;
  bit     stale_training      = 1'b0;
  int     stale_flits         = 0;
  int     fresh_flits         = 0;
  int     whole_link          = -1;
  int     whole_left          = 0;
  bit     whole_training      = 1'b0;
  bit     whole_idle          = 1'b0;
  bit     whole_after_idle    = 1'b0;
  int     whole_starts        = 0;
  int     whole_broken        = 0;

  function automatic logic [15:0] pop_lane(input int lane);
    lane_word_t word;
    if (lane_queue[lane].size() == 0) begin
      fail($sformatf("lane model %0d ran dry", lane));
      return 16'h0000;
    end
    word = lane_queue[lane].pop_front();
    if (word.tag == TAG_LAST) begin
      latency_lanes_seen = latency_lanes_seen + 1;
      if ($realtime > latency_last_word) begin
        latency_last_word = $realtime;
      end
    end
    if (word.tag == TAG_TYPE) begin
      word.data = word.data ^ 16'h0008;
      type_done = 1'b1;
    end
    if (word.tag == TAG_CORRUPT) begin
      word.data = word.data ^ 16'h0020;
      corrupt_done = 1'b1;
    end
    return word.data;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin : receive_clock
      logic [15:0] word;
      bit          mark_next;
      wait (config_done);
      #(GRID_NS * (phase_now[lane] + 1));
      forever begin
        if (rx_clock_run[lane]) begin
          rx_clk[lane] = 1'b1;
        end
        word = pop_lane(lane);
        mark_next = lane == release_lane && word == {TRAIN_MARK, 3'd0};
        #(LANE_LAUNCH_NS);
        rx_data[lane] = word;
        #(0.5 - LANE_LAUNCH_NS);
        rx_clk[lane] = 1'b0;
        if (mark_next) begin
          rx_rst_n[lane] = 1'b1;
          release_lane = -1;
          release_mark_ns = $realtime - 0.5;
        end
        #(0.5 + GRID_NS * (drift_step(lane) - gain_step(lane)));
      end
    end
  end

  // ============================================================== transmit monitor

  logic [255:0] frame_flit      [LINKS] = '{default: '0};
  int           frame_word      [LINKS] = '{default: 0};
  bit           frame_locked    [LINKS] = '{default: 1'b0};
  bit           frame_training  [LINKS] = '{default: 1'b0};
  int           frame_index     [LINKS] = '{default: 0};
  bit           frame_reported  [LINKS] = '{default: 1'b0};
  longint       data_flits_sent [LINKS] = '{default: 0};
  longint       training_sent   [LINKS] = '{default: 0};
  logic [255:0] repeat_flit     [LINKS] = '{default: '0};
  int           repeat_words    [LINKS] = '{default: 0};
  int           sent_link       [longint];
  bit           retrain_watch   [LINKS] = '{default: 1'b0};
  int           retrain_word    [LINKS] = '{default: 0};
  int           retrain_flits   [LINKS] = '{default: 0};
  bit           reset_fell      [LINKS] = '{default: 1'b0};

  // training format, CRC, data count and lane marks
  function automatic void check_transmitted(input int link, input logic [255:0] flit);
    bit     training;
    longint id;
    training = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (flit[16*n+3 +: 13] != TRAIN_MARK || flit[16*n +: 3] != flit[2:0]) begin
        training = 1'b0;
      end
    end

    // one report of a bad training word per link
    if (training) begin
      if (flit[79:65] != TRAIN_FILL[15:1] && !frame_reported[link]) begin
        frame_reported[link] = 1'b1;
        fail($sformatf("link %0d training flit word 1 lane 0 reads %04h", link, flit[79:64]));
      end
      for (int position = 5; position < 16; position++) begin
        if (flit[16*position +: 16] != TRAIN_FILL && !frame_reported[link]) begin
          frame_reported[link] = 1'b1;
          fail($sformatf("link %0d training flit word %0d lane %0d reads %04h",
                         link, position / 4, position % 4, flit[16*position +: 16]));
        end
      end
      if (frame_training[link] && int'(flit[2:0]) != (frame_index[link] + 1) % 8) begin
        fail($sformatf("link %0d training index %0d follows %0d", link, flit[2:0], frame_index[link]));
      end
      frame_training[link] = 1'b1;
      frame_index[link] = int'(flit[2:0]);
      training_sent[link] = training_sent[link] + 1;
      if (link == stale_link) begin
        stale_training = 1'b1;
      end
      return;
    end

    frame_training[link] = 1'b0;
    if (crc16(flit[239:0]) != flit[255:240]) begin
      fail($sformatf("link %0d transmitted a flit with a bad CRC (header %08h)", link, flit[31:0]));
      return;
    end

    case (flit[4:3])
      TYPE_DATA: begin
        id = longint'(flit[63:32]);
        data_flits_sent[link] = data_flits_sent[link] + 1;
        if (sent_link.exists(id)) begin
          fail($sformatf("flit %0d left link %0d after it had left link %0d", id, link, sent_link[id]));
        end
        sent_link[id] = link;
        if (id == route_id) begin
          route_link = link;
        end
        if (id == latency_watch_id) begin
          latency_link = link;
          for (int n = 0; n < 4; n++) begin
            lane_queue[4*link+n][lane_queue[4*link+n].size()-1].tag = TAG_LAST;
          end
        end
        if (id == repeat_id && !repeat_done) begin
          repeat_done = 1'b1;
          repeat_flit[link] = flit;
          repeat_words[link] = 4;
        end
        // Flits kept in staging through training leave first, with
        // window-valid 0. Every later one carries the selector's total.
        if (link == stale_link && stale_training) begin
          if (!flit[21] && fresh_flits == 0) begin
            stale_flits = stale_flits + 1;
          end else if (!flit[21]) begin
            fail($sformatf("link %0d sent flit %0d with window-valid 0 after %0d flits with it set, past training",
                           link, id, fresh_flits));
          end else begin
            fresh_flits = fresh_flits + 1;
          end
        end
        if (id == corrupt_id && !corrupt_tagged) begin
          corrupt_tagged = 1'b1;
          corrupt_link = link;
          lane_queue[4*link+1][lane_queue[4*link+1].size()-2].tag = TAG_CORRUPT;
        end
      end
      TYPE_CREDIT: begin
      end
      default: begin
        fail($sformatf("link %0d transmitted flit type %0d", link, flit[4:3]));
      end
    endcase
  endfunction

  // After a transmit or core reset the link sends fill words, then at least
  // TRAIN_FLITS training flits before any other flit. The bench's framing is
  // lost in the reset, so this check alone sees old FIFO words sent again.
  function automatic void watch_retraining(input int link, input logic [63:0] lanes);
    bit fill;
    bit mark;
    fill = 1'b1;
    mark = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (lanes[16*n +: 16] != TRAIN_FILL) begin
        fill = 1'b0;
      end
      if (lanes[16*n+3 +: 13] != TRAIN_MARK || lanes[16*n +: 3] != lanes[2:0]) begin
        mark = 1'b0;
      end
    end
    if (retrain_word[link] != 0) begin
      retrain_word[link] = (retrain_word[link] + 1) % 4;
    end else if (mark) begin
      retrain_flits[link] = retrain_flits[link] + 1;
      retrain_word[link] = 1;
    end else if (!fill) begin
      retrain_watch[link] = 1'b0;
      if (retrain_flits[link] == 0) begin
        fail($sformatf("link %0d sent lanes %016h after its reset, ahead of any training flit", link, lanes));
      end else if (retrain_flits[link] < TRAIN_FLITS) begin
        fail($sformatf("link %0d sent lanes %016h after %0d training flits that followed its reset",
                       link, lanes, retrain_flits[link]));
      end
    end
  endfunction

  // framing on the training marks
  function automatic void sample_link(input int link);
    logic [15:0]  words [4];
    bit           mark;
    bit           idle;
    logic [255:0] bad_flit;
    lane_word_t   held_word;
    // a marked data flit is sent again in place of the flit that follows it
    for (int n = 0; n < 4; n++) begin
      words[n] = tx_data[4*link+n];
      if (repeat_words[link] > 0) begin
        lane_queue[4*link+n].push_back('{data: repeat_flit[link][64*(4-repeat_words[link]) + 16*n +: 16], tag: TAG_NONE});
      end else begin
        lane_queue[4*link+n].push_back('{data: words[n], tag: TAG_NONE});
      end
    end
    if (repeat_words[link] > 0) begin
      repeat_words[link] = repeat_words[link] - 1;
    end

    // The serializer starts only with a whole flit in its FIFO, so a flit
    // that begins after idle fill words must leave without a gap. Words 2
    // and 3 of a training flit are fill words of their own.
    if (link == whole_link) begin
      idle = 1'b1;
      for (int n = 0; n < 4; n++) begin
        if (words[n] != TRAIN_FILL) begin
          idle = 1'b0;
        end
      end
      if (whole_left == 0) begin
        if (idle) begin
          whole_idle = 1'b1;
        end else begin
          whole_after_idle = whole_idle;
          whole_idle = 1'b0;
          whole_training = words[0][15:3] == TRAIN_MARK;
          whole_left = 3;
          if (whole_after_idle) begin
            whole_starts = whole_starts + 1;
          end
        end
      end else if (idle && !(whole_training && whole_left <= 2)) begin
        if (whole_after_idle) begin
          whole_broken = whole_broken + 1;
          whole_after_idle = 1'b0;
        end
      end else begin
        whole_left = whole_left - 1;
      end
    end

    if (retrain_watch[link] && tx_rst_n[link] && core_rst_n && !tx_unframed[link] && !reset_fell[link]) begin
      watch_retraining(link, {words[3], words[2], words[1], words[0]});
    end

    if (!tx_rst_n[link] || !core_rst_n || tx_unframed[link] || reset_fell[link]) begin
      reset_fell[link] = 1'b0;
      frame_locked[link] = 1'b0;
      frame_training[link] = 1'b0;
      return;
    end

    mark = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (words[n][15:3] != TRAIN_MARK || words[n][2:0] != words[0][2:0]) begin
        mark = 1'b0;
      end
    end
    if (mark) begin
      if (frame_locked[link] && frame_word[link] != 0) begin
        fail($sformatf("link %0d moved its flit boundary without a reset", link));
      end
      frame_locked[link] = 1'b1;
      frame_word[link] = 0;
    end
    if (!frame_locked[link]) begin
      return;
    end

    // a credit-only header bit flipped so that its type reads data
    if (frame_word[link] == 0 && !mark && words[0][4:3] == TYPE_CREDIT && link == type_link && !type_done) begin
      lane_queue[4*link][lane_queue[4*link].size()-1].tag = TAG_TYPE;
      type_link = -1;
    end

    // a burst error that turns lane 0 of a data flit's word 0 into a mark
    if (frame_word[link] == 0 && !mark && words[0][4:3] == TYPE_DATA && link == mark_link) begin
      lane_queue[4*link][lane_queue[4*link].size()-1].data = {TRAIN_MARK, mark_index};
      mark_link = -1;
      mark_done = 1'b1;
    end

    // A credit-only flit is replaced by a data flit that the far die should
    // never send, one whose sequence number lies outside the window.
    if (frame_word[link] == 0 && !mark && words[0][4:3] == TYPE_CREDIT && alias_armed && repeat_words[link] == 0) begin
      alias_armed = 1'b0;
      alias_done = 1'b1;
      alias_link = link;
      repeat_flit[link] = '0;
      repeat_flit[link][31:0] = {words[1], words[0]};
      repeat_flit[link][2:0] = 3'(alias_domain);
      repeat_flit[link][4:3] = TYPE_DATA;
      repeat_flit[link][12:5] = alias_seq;
      for (int part = 1; part < 8; part++) begin
        repeat_flit[link][32*part +: 32] = random32();
      end
      repeat_flit[link][63:32] = 32'hFFFF0000;
      repeat_flit[link][255:240] = crc16(repeat_flit[link][239:0]);
      for (int n = 0; n < 4; n++) begin
        lane_queue[4*link+n][lane_queue[4*link+n].size()-1].data = repeat_flit[link][16*n +: 16];
      end
      repeat_words[link] = 3;
    end

    // Partition credit-only flits fail the CRC three in a row at most, one
    // short of the count that drops training.
    if (frame_word[link] == 0 && !mark && noise_left[link] > 0) begin
      if (words[0][4:3] == TYPE_CREDIT && !words[1][5] && noise_streak[link] < 3) begin
        lane_queue[4*link+2][lane_queue[4*link+2].size()-1].data ^= 16'h0001;
        noise_left[link] = noise_left[link] - 1;
        noise_streak[link] = noise_streak[link] + 1;
      end else begin
        noise_streak[link] = 0;
      end
    end

    // Four credit-only flits with window-valid 0 and a bad CRC go in ahead
    // of a data flit. The lane stays 16 words longer from then on.
    if (frame_word[link] == 0 && !mark && words[0][4:3] == TYPE_DATA && link == error_run_link) begin
      error_run_link = -1;
      error_run_done = 1'b1;
      bad_flit = '0;
      bad_flit[4:3] = TYPE_CREDIT;
      bad_flit[20:13] = {words[1][4:0], words[0][15:13]};
      bad_flit[31] = 1'b1;
      bad_flit[255:240] = ~crc16(bad_flit[239:0]);
      for (int n = 0; n < 4; n++) begin
        held_word = lane_queue[4*link+n].pop_back();
        repeat (4) begin
          for (int word = 0; word < 4; word++) begin
            lane_queue[4*link+n].push_back('{data: bad_flit[64*word + 16*n +: 16], tag: TAG_NONE});
          end
        end
        lane_queue[4*link+n].push_back(held_word);
      end
    end

    // Four credit-only flits with window-valid 0 fail the CRC in a row. From
    // error fill_run_from on, word 0 of lanes 0 and 1 carries the training
    // fill, which is not a mark, so the header's type reads training.
    if (frame_word[link] == 0 && !mark && link == fill_run_link) begin
      if (words[0][4:3] == TYPE_CREDIT && !words[1][5]) begin
        lane_queue[4*link+2][lane_queue[4*link+2].size()-1].data ^= 16'h0001;
        if (fill_run_count >= fill_run_from) begin
          lane_queue[4*link][lane_queue[4*link].size()-1].data = TRAIN_FILL;
          lane_queue[4*link+1][lane_queue[4*link+1].size()-1].data = TRAIN_FILL;
        end
        fill_run_count = fill_run_count + 1;
        if (fill_run_count == 4) begin
          fill_run_link = -1;
          fill_run_done = 1'b1;
        end
      end else begin
        fill_run_count = 0;
      end
    end

    // The far receiver reports untrained in the headers of a few flits, up
    // to the first training flit. Each header gets bit 31 clear here and a
    // matching CRC with its last word.
    if (link == untrained_link && (mark || untrained_left == 0)) begin
      untrained_link = -1;
    end
    if (frame_word[link] == 0 && !mark && link == untrained_link) begin
      lane_queue[4*link+1][lane_queue[4*link+1].size()-1].data[15] = 1'b0;
      untrained_left = untrained_left - 1;
      untrained_crc = 1'b1;
      stale_link = link;
    end
    if (frame_word[link] == 3 && untrained_crc && link == stale_link) begin
      untrained_crc = 1'b0;
      bad_flit = frame_flit[link];
      bad_flit[31] = 1'b0;
      for (int n = 0; n < 4; n++) begin
        bad_flit[192 + 16*n +: 16] = words[n];
      end
      lane_queue[4*link+3][lane_queue[4*link+3].size()-1].data = crc16(bad_flit[239:0]);
    end

    for (int n = 0; n < 4; n++) begin
      frame_flit[link][64*frame_word[link] + 16*n +: 16] = words[n];
    end
    frame_word[link] = frame_word[link] + 1;
    if (frame_word[link] == 4) begin
      frame_word[link] = 0;
      check_transmitted(link, frame_flit[link]);
    end
  endfunction

  // tx_data sampled in mid-cycle of the free clock
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    initial begin : transmit_clock
      wait (config_done);
      #(GRID_NS * (tx_phase[link] + 1));
      forever begin
        if (tx_clock_run[link]) begin
          tx_clk[link] = 1'b1;
        end
        #(tx_half_ns[link]);
        tx_clk[link] = 1'b0;
        sample_link(link);
        #(tx_half_ns[link] + tx_delay_ns[link]);
        tx_delay_ns[link] = 0.0;
      end
    end

    always @(posedge tx_rst_n[link] or posedge core_rst_n) begin
      retrain_watch[link] = 1'b1;
      retrain_word[link] = 0;
      retrain_flits[link] = 0;
    end

    // A reset shorter than half a cycle can fall and rise between two
    // samples. The next sample can then still hold a word launched before
    // the fall, so it is neither framed nor watched.
    always @(negedge tx_rst_n[link] or negedge core_rst_n) begin
      reset_fell[link] = 1'b1;
    end
  end

  // With every functional clock stopped, tx_data may change only at a rising
  // edge of scan_clk, and only in scan_mode.
  bit clocks_stopped          = 1'b0;
  int stopped_changes [LINKS] = '{default: 0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stopped_lane
    always @(tx_data[lane]) begin
      if (clocks_stopped) begin
        stopped_changes[lane / 4] = stopped_changes[lane / 4] + 1;
        if (!scan_mode) begin
          fail($sformatf("tx_data_%0d changed with every functional clock stopped and scan_mode 0", lane));
        end else if (!scan_clk || $realtime - scan_rise_ns > 0.5) begin
          fail($sformatf("tx_data_%0d changed %0.2f ns after scan_clk rose, with tx_clk_%0d stopped",
                         lane, $realtime - scan_rise_ns, lane / 4));
        end
      end
    end
  end

  // ============================================================== scoreboard

  typedef struct packed {
    logic [207:0] payload;
    logic [63:0]  position;
  } waiting_flit_t;

  waiting_flit_t expected       [DOMAINS][$];
  longint       accepted_count  [DOMAINS] = '{default: 0};
  longint       last_progress   [DOMAINS] = '{default: 0};
  longint       ingress_total   = 0;
  longint       egress_total    = 0;
  longint       ingress_port_total [2] = '{default: 0};
  longint       egress_port_total  [2] = '{default: 0};
  longint       contended_total [2] = '{default: 0};
  int           reset_edges     = 0;
  int           release_edges   = 0;
  bit           egress_held     [2] = '{default: 1'b0};
  logic [255:0] egress_held_flit [2] = '{default: '0};

  function automatic void clear_scoreboard();
    for (int domain = 0; domain < DOMAINS; domain++) begin
      expected[domain].delete();
      accepted_count[domain] = 0;
      last_progress[domain] = cycle;
    end
    egress_held[0] = 1'b0;
    egress_held[1] = 1'b0;
    latency_watch_id = -1;
    corrupt_id = -1;
    repeat_id = -1;
  endfunction

  function automatic void record_ingress(input int port, input logic [255:0] flit);
    int domain;
    domain = int'(flit[2:0]);
    if (expected[domain].size() == 0) begin
      last_progress[domain] = cycle;
    end
    if (longint'(flit[63:32]) == corrupt_id) begin
      corrupt_domain = domain;
      corrupt_seq = int'(accepted_count[domain] % 256);
    end
    if (trace) begin
      $display("[%0.2f ns] in%0d accepts flit %0d, domain %0d, position %0d",
               $realtime, port, flit[63:32], domain, accepted_count[domain]);
    end
    expected[domain].push_back('{payload: flit[239:32], position: accepted_count[domain]});
    accepted_count[domain] = accepted_count[domain] + 1;
    ingress_total = ingress_total + 1;
    ingress_port_total[port] = ingress_port_total[port] + 1;
  endfunction

  function automatic void check_egress(input int port, input logic [255:0] flit);
    int domain;
    int found;
    domain = int'(flit[2:0]);
    egress_total = egress_total + 1;
    if (trace) begin
      $display("[%0.2f ns] out%0d delivers flit %0d, domain %0d, sequence %0d",
               $realtime, port, flit[63:32], domain, flit[12:5]);
    end

    if (domain / 4 != port) begin
      fail($sformatf("egress port %0d delivered domain %0d", port, domain));
    end
    if (flit[4:3] != TYPE_DATA) begin
      fail($sformatf("egress port %0d delivered flit type %0d", port, flit[4:3]));
    end
    if (crc16(flit[239:0]) != flit[255:240]) begin
      fail($sformatf("egress port %0d flit %0d has CRC %04h, expected %04h",
                     port, flit[63:32], flit[255:240], crc16(flit[239:0])));
    end

    found = -1;
    for (int index = 0; index < expected[domain].size(); index++) begin
      if (expected[domain][index].payload == flit[239:32]) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("egress port %0d delivered flit %0d of domain %0d that is not waiting (duplicate, corrupted or never accepted)",
                     port, flit[63:32], domain));
      return;
    end
    if (found > 0) begin
      fail($sformatf("domain %0d delivered flit %0d (position %0d) ahead of flit %0d (position %0d)",
                     domain, flit[63:32], expected[domain][found].position,
                     expected[domain][0].payload[31:0], expected[domain][0].position));
    end
    if (flit[12:5] != expected[domain][found].position[7:0]) begin
      fail($sformatf("domain %0d flit %0d carries sequence %0d, its position is %0d",
                     domain, flit[63:32], flit[12:5], expected[domain][found].position));
    end
    expected[domain].delete(found);
    last_progress[domain] = cycle;

    if (longint'(flit[63:32]) == latency_watch_id) begin
      latency_out_time = $realtime;
      latency_delivered = 1'b1;
    end
  endfunction

  // egress before ingress, port 0 before port 1
  always @(posedge core_clk) begin : core_monitor
    cycle = cycle + 1;
    // core reset
    if (!core_rst_n) begin
      reset_edges = reset_edges + 1;
      release_edges = 0;
      if (reset_edges == 1) begin
        clear_scoreboard();
      end else if (ingress_ready[0] || ingress_ready[1] || egress_valid[0] || egress_valid[1]) begin
        fail("a fabric port is active during core reset");
      end
    end else begin
      reset_edges = 0;
      if (release_edges < 1000000) begin
        release_edges = release_edges + 1;
      end
      if (release_edges <= READY_QUIET && (ingress_ready[0] || ingress_ready[1])) begin
        fail($sformatf("ingress ready %0d cycles after core reset, before any link can train", release_edges));
      end

      // egress
      for (int port = 0; port < 2; port++) begin
        if (egress_held[port] && (!egress_valid[port] || egress_flit[port] != egress_held_flit[port])) begin
          fail($sformatf("egress port %0d withdrew or changed a flit before it was taken", port));
        end
        if (egress_valid[port] && egress_ready[port]) begin
          check_egress(port, egress_flit[port]);
          egress_port_total[port] = egress_port_total[port] + 1;
        end
        egress_held[port] = egress_valid[port] && !egress_ready[port];
        egress_held_flit[port] = egress_flit[port];
      end

      // ingress, with the shares taken while both ports offer
      for (int port = 0; port < 2; port++) begin
        if (ingress_valid[port] && ingress_ready[port]) begin
          record_ingress(port, ingress_flit[port]);
          if (ingress_valid[0] && ingress_valid[1]) begin
            contended_total[port] = contended_total[port] + 1;
          end
        end
      end

      // window of 32 at the far die, plus the ingress skid and egress buffer
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (expected[domain].size() > WINDOW + INGRESS_SKID + EGRESS_BUFFER) begin
          fail($sformatf("domain %0d has %0d flits accepted and not delivered", domain, expected[domain].size()));
        end
      end
    end
    if (error_count > MAX_ERRORS) begin
      finish_run();
    end
  end

  function automatic logic [7:0] stuck_domains(input int idle_cycles);
    logic [7:0] mask;
    mask = '0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (expected[domain].size() > 0 && cycle - last_progress[domain] > longint'(idle_cycles)) begin
        mask[domain] = 1'b1;
      end
    end
    return mask;
  endfunction

  // ============================================================== fabric drivers
  // Inputs are computed on the clock edge and applied a tenth of a period
  // later, to avoid a race with the design's own edge.

  bit           traffic_on      = 1'b0;
  int           traffic_mode    = TRAFFIC_SPLIT;
  int           ready_mode      = READY_ALWAYS;
  longint       next_flit_id    = 1;
  int           rotation        [2] = '{default: 0};
  int           single_left     [2] = '{default: 0};
  int           single_domain   [2] = '{default: 0};
  bit           single_watch    = 1'b0;
  logic         next_valid      [2] = '{default: 1'b0};
  logic [255:0] next_flit       [2] = '{default: '0};
  logic         next_ready      [2] = '{default: 1'b0};
  bit           toggle_phase    = 1'b0;

  function automatic logic [255:0] make_flit(input int domain);
    logic [255:0] flit;
    for (int word = 0; word < 8; word++) begin
      flit[32*word +: 32] = random32();
    end
    flit[2:0] = domain[2:0];
    flit[63:32] = next_flit_id[31:0];
    next_flit_id = next_flit_id + 1;
    return flit;
  endfunction

  function automatic int pick_domain(input int port);
    int domain;
    case (traffic_mode)
      TRAFFIC_SPLIT: begin
        domain = 4 * port + rotation[port];
        rotation[port] = (rotation[port] + 1) % 4;
      end
      TRAFFIC_RANDOM: domain = random_below(DOMAINS);
      TRAFFIC_PORT0:  domain = 2 * port + random_below(2);
      TRAFFIC_PORT1:  domain = 4 + 2 * port + random_below(2);
      default:        domain = single_domain[port];
    endcase
    return domain;
  endfunction

  always @(posedge core_clk) begin : fabric_driver
    toggle_phase = ~toggle_phase;
    for (int port = 0; port < 2; port++) begin
      // ingress flit, held until taken
      next_valid[port] = ingress_valid[port];
      next_flit[port] = ingress_flit[port];
      if (!ingress_valid[port] || ingress_ready[port]) begin
        next_valid[port] = 1'b0;
        if (traffic_on && (traffic_mode != TRAFFIC_SINGLE || single_left[port] > 0)) begin
          next_valid[port] = 1'b1;
          next_flit[port] = make_flit(pick_domain(port));
          if (traffic_mode == TRAFFIC_SINGLE) begin
            single_left[port] = single_left[port] - 1;
            if (single_watch) begin
              latency_watch_id = longint'(next_flit[port][63:32]);
            end
          end
        end
      end

      // egress ready
      case (ready_mode)
        READY_ALWAYS:     next_ready[port] = 1'b1;
        READY_RANDOM:     next_ready[port] = random_below(8) != 0;
        READY_HOLD_BOTH:  next_ready[port] = 1'b0;
        READY_TOGGLE:     next_ready[port] = toggle_phase ^ port[0];
        default:          next_ready[port] = (port == 0);
      endcase
    end
  end

  initial begin : fabric_apply
    forever begin
      @(posedge core_clk);
      #(core_period_ns * 0.1);
      for (int port = 0; port < 2; port++) begin
        ingress_valid[port] = next_valid[port];
        ingress_flit[port] = next_flit[port];
        egress_ready[port] = next_ready[port];
      end
    end
  end

  // ============================================================== register port

  int  reg_reset_edges  = 0;
  int  core_reset_edges = 0;

  // Four-phase rules, sampled 1 ns after the port clock rises. A reset
  // port held low in scan_mode counts as released.
  initial begin : register_protocol
    logic request_at_edge;
    logic reset_at_edge;
    logic acknowledge_before;
    acknowledge_before = 1'b0;
    forever begin
      @(posedge reg_port_clk);
      request_at_edge = reg_req;
      reset_at_edge = reg_rst_n || scan_mode;
      #(REG_SAMPLE_NS);
      if (reset_at_edge && (reg_rst_n || scan_mode)) begin
        if (!acknowledge_before && reg_ack && !request_at_edge) begin
          fail("reg_ack rose with no request");
        end
        if (acknowledge_before && !reg_ack && request_at_edge) begin
          fail("reg_ack fell while the request was still high");
        end
      end
      if (!core_rst_n && !scan_mode) begin
        core_reset_edges = core_reset_edges + 1;
        if (core_reset_edges >= 2 && reg_ack) begin
          fail("reg_ack high during core reset");
        end
      end else begin
        core_reset_edges = 0;
      end
      if (!reg_rst_n && !scan_mode) begin
        reg_reset_edges = reg_reset_edges + 1;
        if (reg_reset_edges >= 2 && reg_ack) begin
          fail("reg_ack high during reg_rst_n");
        end
      end else begin
        reg_reset_edges = 0;
      end
      acknowledge_before = reg_ack;
    end
  end

  // aligned = 0 drives at once, for the first cycle after a reset
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit aligned = 1'b1);
    int    waited;
    string clock_name;
    clock_name = scan_mode ? "scan_clk" : "reg_clk";
    if (aligned) begin
      @(posedge reg_port_clk);
      #(REG_DRIVE_NS);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(posedge reg_port_clk);
      #(REG_SAMPLE_NS);
      waited = waited + 1;
    end while (!reg_ack && waited < REG_TIMEOUT);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack within %0d %s cycles for the access to %03h", REG_TIMEOUT, clock_name, address));
    end
    read_data = reg_rdata;

    #(REG_DRIVE_NS - REG_SAMPLE_NS);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_port_clk);
      #(REG_SAMPLE_NS);
      waited = waited + 1;
    end while (reg_ack && waited < REG_TIMEOUT);
    if (reg_ack) begin
      fail($sformatf("reg_ack stays high for %0d %s cycles after the access to %03h", REG_TIMEOUT, clock_name, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write_value(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
    end
  endtask

  // ============================================================== run steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // settles after the monitor has counted the edge
  task automatic wait_settled();
    @(posedge core_clk);
    #(core_period_ns * 0.25);
  endtask

  task automatic wait_trained(input int timeout_cycles);
    logic [31:0] data;
    longint      start;
    start = cycle;
    data = '0;
    while (data[7:0] != 8'hFF && cycle - start < longint'(timeout_cycles)) begin
      wait_cycles(100);
      reg_read(REG_LINK_TRAINED, data);
    end
    if (data[7:0] != 8'hFF) begin
      fail($sformatf("LINK_TRAINED reads %02h after %0d cycles", data[7:0], timeout_cycles));
    end else begin
      $display("[%0.2f ns] all links trained", $realtime);
    end
  endtask

  task automatic configure_lanes(input bit worst_phase);
    int first;
    int last;
    for (int link = 0; link < LINKS; link++) begin
      tx_phase[link] = random_below(20);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane] = random_below(DESKEW_DEPTH);
      phase_now[lane] = 8 + random_below(4);
      phase_low[lane] = phase_now[lane] - 8;
      phase_high[lane] = phase_now[lane] + 8;
    end

    // one lane at no skew and early phase, another at full skew and late phase
    if (worst_phase) begin
      for (int link = 0; link < LINKS; link++) begin
        first = random_below(4);
        last = (first + 1 + random_below(3)) % 4;
        lane_skew[4*link+first] = 0;
        phase_low[4*link+first] = 0;
        phase_high[4*link+first] = 8;
        phase_now[4*link+first] = random_below(9);
        lane_skew[4*link+last] = DESKEW_DEPTH - 1;
        phase_low[4*link+last] = 11;
        phase_high[4*link+last] = 19;
        phase_now[4*link+last] = 11 + random_below(9);
      end

      // link 0 as late as the tolerance allows, link 1 with no skew at all
      for (int n = 0; n < 4; n++) begin
        lane_skew[n] = (n == 0) ? 0 : DESKEW_DEPTH - 1;
        phase_low[n] = (n == 0) ? 0 : 11;
        phase_high[n] = (n == 0) ? 8 : 19;
        phase_now[n] = phase_low[n] + random_below(9);
        lane_skew[4+n] = 0;
        phase_low[4+n] = 0;
        phase_high[4+n] = 8;
        phase_now[4+n] = random_below(9);
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      for (int word = 0; word < PHY_LATENCY + lane_skew[lane]; word++) begin
        lane_queue[lane].push_back('{data: 16'h0000, tag: TAG_NONE});
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      $display("link %0d skew %0d %0d %0d %0d words", link,
               lane_skew[4*link], lane_skew[4*link+1], lane_skew[4*link+2], lane_skew[4*link+3]);
    end
  endtask

  // Every reset falls after time zero, so its synchronizer sees an edge.
  task automatic power_on_reset();
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_rst_n[lane] = 1'b0;
    end
    for (int link = 0; link < LINKS; link++) begin
      tx_rst_n[link] = 1'b0;
    end
    #25;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_rst_n[lane] = 1'b1;
    end
    for (int link = 0; link < LINKS; link++) begin
      tx_rst_n[link] = 1'b1;
    end
    reg_rst_n = 1'b1;
    #5.3;
    core_rst_n = 1'b1;
  endtask

  function automatic void set_reset_port(input int port, input logic level);
    if (port == 0) begin
      core_rst_n = level;
    end else if (port == 1) begin
      reg_rst_n = level;
    end else if (port < 2 + LANES) begin
      rx_rst_n[port - 2] = level;
    end else begin
      tx_rst_n[port - 2 - LANES] = level;
    end
  endfunction

  // Every reset falls at power-up and rises at its own random cycle, while
  // the late clocks are stopped. Each late link must stay untrained and
  // unused until its clocks start, then train and carry traffic. Link 7
  // has every clock from the start.
  // The run that calls this carries +verilator+rand+reset+2 and a fixed
  // +verilator+seed+ in its plusargs. A crossing's settle count has no
  // reset and sees no edge before the ports rise, so only a random
  // power-up value of it tests that a late clock still leaves reset, and
  // the bench can't set that value without reaching into the design.
  task automatic late_clock_power_on();
    int     rise_cycle [2 + LANES + LINKS];
    longint training_start [LINKS];
    longint data_start [LINKS];
    for (int link = 0; link < LINKS; link++) begin
      if (LATE_TRANSMIT[link]) begin
        tx_clock_run[link] = 1'b0;
        tx_unframed[link] = 1'b1;
      end
      for (int n = 0; n < 4; n++) begin
        if (LATE_LANES[link]) begin
          rx_clock_run[4*link+n] = 1'b0;
        end
      end
    end
    #0.1;
    for (int port = 0; port < 2 + LANES + LINKS; port++) begin
      set_reset_port(port, 1'b0);
      rise_cycle[port] = random_below(LATE_RISE_CYCLES);
    end
    #25;
    for (int step = 0; step < LATE_RISE_CYCLES; step++) begin
      for (int port = 0; port < 2 + LANES + LINKS; port++) begin
        if (rise_cycle[port] == step) begin
          set_reset_port(port, 1'b1);
        end
      end
      #(core_period_ns);
    end
    $display("[%0.2f ns] every reset risen, core_rst_n at cycle %0d, late clocks stopped", $realtime, rise_cycle[0]);

    // Links 4 to 6 send training, but the selector must not use them.
    traffic_mode = TRAFFIC_SPLIT;
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b1;
    wait_cycles(LATE_START_CYCLES);
    expect_register(REG_LINK_TRAINED, 32'hFF, 32'h80, "LINK_TRAINED with late clocks stopped");
    for (int link = 0; link < LINKS; link++) begin
      if (LATE_LANES[link] && data_flits_sent[link] != 0) begin
        fail($sformatf("link %0d carried %0d data flits with its lane clocks stopped", link, data_flits_sent[link]));
      end
      training_start[link] = training_sent[link];
    end

    // A stopped transmit clock leaves tx_data as it powered up, so its
    // framing starts only after the first edge.
    for (int lane = 0; lane < LANES; lane++) begin
      rx_clock_run[lane] = 1'b1;
    end
    for (int link = 0; link < LINKS; link++) begin
      tx_clock_run[link] = 1'b1;
    end
    wait_cycles(3);
    for (int link = 0; link < LINKS; link++) begin
      if (LATE_TRANSMIT[link]) begin
        tx_unframed[link] = 1'b0;
      end
    end
    $display("[%0.2f ns] late clocks started", $realtime);
    wait_trained(4000);
    for (int link = 0; link < LINKS; link++) begin
      data_start[link] = data_flits_sent[link];
    end
    wait_cycles(500);
    for (int link = 0; link < LINKS; link++) begin
      if (LATE_TRANSMIT[link] && training_sent[link] - training_start[link] < TRAIN_FLITS) begin
        fail($sformatf("link %0d sent %0d training flits after its transmit clock started",
                       link, training_sent[link] - training_start[link]));
      end
      if (LATE_LANES[link] && training_sent[link] == training_start[link]) begin
        fail($sformatf("link %0d sent no training flit after its lane clocks started", link));
      end
      if (data_flits_sent[link] == data_start[link]) begin
        fail($sformatf("link %0d carried no data after its late clocks started", link));
      end
    end
    drain_and_check(2000);
    expect_clean_status();
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    wait_cycles(20);
    @(posedge reg_clk);
    #(REG_DRIVE_NS + 1.0);
    core_rst_n = 1'b1;
  endtask

  // core reset, then a register read in the first reg_clk cycle after it
  task automatic recover_by_core_reset();
    logic [31:0] data;
    core_reset_pulse();
    reg_access(1'b0, REG_ID, '0, data, 1'b0);
    if (data != ID_VALUE) begin
      fail($sformatf("ID reads %08h in the first access after core reset", data));
    end
    wait_trained(4000);
    expect_register(REG_LINK_FAULT,   32'hFF, 32'h00, "LINK_FAULT after core reset");
    expect_register(REG_DOMAIN_STALL, 32'hFF, 32'h00, "DOMAIN_STALL after core reset");
  endtask

  task automatic drain_and_check(input int timeout_cycles);
    int waited;
    int left;
    traffic_on = 1'b0;
    ready_mode = READY_ALWAYS;
    waited = 0;
    left = 1;
    while (left != 0 && waited < timeout_cycles) begin
      wait_cycles(10);
      waited = waited + 10;
      left = 0;
      for (int domain = 0; domain < DOMAINS; domain++) begin
        left = left + expected[domain].size();
      end
    end
    wait_cycles(200);
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (expected[domain].size() != 0) begin
        fail($sformatf("domain %0d: %0d of %0d accepted flits never delivered",
                       domain, expected[domain].size(), accepted_count[domain]));
      end
    end
    left = 0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      left = left + int'(accepted_count[domain]);
    end
    $display("[%0.2f ns] drained, %0d flits delivered since the last core reset", $realtime, left);
  endtask

  // status_mask 32'hFF leaves out CRC errors that a realignment counts
  task automatic expect_clean_status(input logic [31:0] status_mask = 32'hFFFFFFFF);
    expect_register(REG_LINK_TRAINED,    32'hFFFFFFFF, 32'hFF, "LINK_TRAINED");
    expect_register(REG_LINK_FAULT,      32'hFFFFFFFF, 32'h00, "LINK_FAULT");
    expect_register(REG_DOMAIN_STALL,    32'hFFFFFFFF, 32'h00, "DOMAIN_STALL");
    expect_register(REG_PROTOCOL_ERRORS, 32'hFFFFFFFF, 32'h00, "PROTOCOL_ERRORS");
    for (int link = 0; link < LINKS; link++) begin
      expect_register(REG_LINK_STATUS + 12'(4 * link), status_mask, 32'h00000003,
                      $sformatf("LINK_STATUS_%0d", link));
    end
  endtask

  // A lost flit stalls its domain, and other domains of its port may wait
  // behind it at ingress. A port never stops with no stalled domain.
  task automatic expect_link_fault(input int link);
    logic [7:0]  stuck;
    logic [7:0]  port_mask;
    logic [31:0] fault;
    logic [31:0] stall;
    logic [31:0] state;
    stuck = stuck_domains(STALL_CYCLES + 100);
    reg_read(REG_LINK_FAULT, fault);
    reg_read(REG_DOMAIN_STALL, stall);
    $display("[%0.2f ns] domains waiting %02h, LINK_FAULT %02h, DOMAIN_STALL %02h",
             $realtime, stuck, fault[7:0], stall[7:0]);
    if ((fault[7:0] & ~(8'h01 << link)) != 0) begin
      fail($sformatf("LINK_FAULT %02h names a link other than %0d", fault[7:0], link));
    end
    if (stuck != 0 && !fault[link]) begin
      fail($sformatf("flits of domains %02h were lost but LINK_FAULT bit %0d is clear", stuck, link));
    end
    expect_register(REG_LINK_STATUS + 12'(4 * link), 32'h4, {29'h0, fault[link], 2'b00},
                    $sformatf("LINK_STATUS_%0d fault", link));
    if ((stall[7:0] & ~stuck) != 0) begin
      fail($sformatf("DOMAIN_STALL reads %02h but domains %02h deliver", stall[7:0], stall[7:0] & ~stuck));
    end
    for (int port = 0; port < 2; port++) begin
      port_mask = 8'h0F << (4 * port);
      if ((stuck & port_mask) != 0 && (stall[7:0] & port_mask) == 0) begin
        fail($sformatf("domains %02h of port %0d stopped with none stalled", stuck & port_mask, port));
      end
    end
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (stuck[domain]) begin
        reg_read(REG_DOMAIN_STATE + 12'(4 * domain), state);
        $display("DOMAIN_STATE_%0d reads %08h, %0d flits waiting", domain, state, expected[domain].size());
        if (state[29:24] > 6'd32) begin
          fail($sformatf("DOMAIN_STATE_%0d shows %0d window credits outstanding", domain, state[29:24]));
        end
        if (stall[domain] && (state[7:0] != expected[domain][0].position[7:0] || state[8] || !state[9])) begin
          fail($sformatf("DOMAIN_STATE_%0d reads %08h, expected head %0d, not present, stalled",
                         domain, state, expected[domain][0].position[7:0]));
        end
      end
    end
  endtask

  // reset asserted and released with the clock stopped
  task automatic stop_receive_lane(input int lane);
    rx_clock_run[lane] = 1'b0;
    #3.1;
    rx_rst_n[lane] = 1'b0;
    #40.0;
    rx_rst_n[lane] = 1'b1;
    #20.0;
    rx_clock_run[lane] = 1'b1;
  endtask

  // clock stopped inside the reset
  task automatic stop_transmit_link(input int link);
    tx_rst_n[link] = 1'b0;
    #3.1;
    tx_clock_run[link] = 1'b0;
    #40.0;
    tx_rst_n[link] = 1'b1;
    #20.0;
    tx_clock_run[link] = 1'b1;
  endtask

  // Four CRC errors in a row on idle link 0. The receiver retrains either
  // way, and the run sets the fault only when its second, third or fourth
  // error reads a type other than training.
  task automatic fill_error_run(input int from, input logic fault_expected, input int errors_before);
    int     waited;
    longint training_start;
    fill_run_from = from;
    fill_run_count = 0;
    fill_run_done = 1'b0;
    fill_run_link = 0;
    waited = 0;
    while (!fill_run_done && waited < 200) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    if (!fill_run_done) begin
      fill_run_link = -1;
      fail("no four credit-only flits in a row on link 0 to corrupt");
      return;
    end
    training_start = training_sent[0];
    wait_trained(4000);
    wait_cycles(300);
    if (training_sent[0] - training_start < 64) begin
      fail($sformatf("link 0 sent %0d training flits after four CRC errors, training read from error %0d",
                     training_sent[0] - training_start, from));
    end
    expect_register(REG_LINK_STATUS, 32'h0000FF04, {16'h0, 8'(errors_before + 4), 5'h0, fault_expected, 2'b00},
                    $sformatf("LINK_STATUS_0 after four CRC errors, training read from error %0d", from));
    expect_register(REG_LINK_FAULT, 32'hFF, {31'h0, fault_expected},
                    $sformatf("LINK_FAULT after four CRC errors, training read from error %0d", from));
  endtask

  // Link 0 alone at the full rate, and the far receiver reports untrained
  // in a few headers. Link 0 trains with flits waiting in staging, which
  // leave first after training, each with window-valid 0.
  task automatic stale_staging(input int trials);
    int waited;
    reg_write_value(REG_LINK_ENABLE, 32'h01);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_on = 1'b1;
    wait_cycles(300);
    for (int trial = 0; trial < trials; trial++) begin
      stale_link = -1;
      stale_training = 1'b0;
      stale_flits = 0;
      fresh_flits = 0;
      untrained_left = 4;
      untrained_link = 0;
      waited = 0;
      while (fresh_flits < 40 && waited < 2000) begin
        wait_cycles(10);
        waited = waited + 10;
      end
      $display("[%0.2f ns] link 0 trained again, %0d flits with window-valid 0, then %0d with it set",
               $realtime, stale_flits, fresh_flits);
      if (!stale_training || fresh_flits < 40) begin
        fail($sformatf("link 0 trial %0d: training seen %0d, %0d flits with window-valid set after it",
                       trial, stale_training, fresh_flits));
      end
      if (stale_flits == 0 || stale_flits > 4) begin
        fail($sformatf("link 0 trial %0d: %0d flits with window-valid 0 after training, expected 1 to 4",
                       trial, stale_flits));
      end
    end
    stale_link = -1;
  endtask

  // Waits for the link's first flit other than training after a reset. The
  // reset may rise in the caller's time step, before the watch is armed, so
  // the first look is one cycle later.
  task automatic wait_training_end(input int link, input int timeout_cycles);
    int waited;
    wait_cycles(1);
    waited = 1;
    while (retrain_watch[link] && waited < timeout_cycles) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    if (retrain_watch[link]) begin
      fail($sformatf("link %0d sent nothing but training for %0d cycles after its reset", link, timeout_cycles));
    end
  endtask

  // Core reset for the sweeps on link 0, which continue once link 0 sends
  // again. The register checks of recover_by_core_reset run elsewhere.
  task automatic restart_link_zero();
    core_reset_pulse();
    wait_training_end(0, 4000);
  endtask

  // Moves the rising edges of a link's tx_clk to lag_ns after core_clk's by
  // stretching one low phase. The lane model counts words, so nothing is lost.
  task automatic set_transmit_lag(input int link, input real lag_ns);
    real core_rise_ns;
    real delay_ns;
    @(posedge core_clk);
    core_rise_ns = $realtime;
    @(posedge tx_clk[link]);
    delay_ns = lag_ns - ($realtime - core_rise_ns);
    while (delay_ns < 0.0) begin
      delay_ns = delay_ns + core_period_ns;
    end
    tx_delay_ns[link] = delay_ns;
    repeat (2) @(posedge tx_clk[link]);
  endtask

  // A lone data flit on link 0, the selector otherwise idle, meets a 20-cycle
  // transmit reset with tx_clk running, which falls one cycle later against
  // the offer in every trial. Judged from tx_data, the flit left before the
  // fall, was kept in staging and sent after training, or was lost in the
  // transmit FIFO or framer, which must set the fault.
  task automatic lone_flit_transmit_reset();
    logic [31:0] fault;
    int          domain;
    int          lost_count;
    bit          left;
    bit          lost;
    string       outcome;
    domain = 1;
    lost_count = 0;
    traffic_on = 1'b0;
    traffic_mode = TRAFFIC_SINGLE;
    single_domain[0] = domain;
    reg_write_value(REG_LINK_ENABLE, 32'h01);
    set_transmit_lag(0, LONE_LAG_NS);
    wait_cycles(200);

    for (int offset = LONE_FIRST; offset <= LONE_LAST; offset++) begin
      route_id = next_flit_id;
      route_link = -1;
      wait_settled();
      traffic_on = 1'b1;
      single_left[0] = 1;
      wait_cycles(offset);
      #(LONE_FALL_NS);
      tx_rst_n[0] = 1'b0;
      left = route_link == 0;
      wait_cycles(LONE_RESET);
      tx_rst_n[0] = 1'b1;
      wait_training_end(0, 4000);
      wait_cycles(60);
      reg_read(REG_LINK_FAULT, fault);
      lost = route_link != 0;
      outcome = left ? "left before the reset" : (lost ? "lost" : "sent after training");
      $display("[%0.2f ns] transmit reset of link 0 %0d cycles after the offer: flit %0d %s, %0d waiting, LINK_FAULT %02h",
               $realtime, offset, route_id, outcome, expected[domain].size(), fault[7:0]);
      if (lost && !fault[0]) begin
        fail($sformatf("a transmit reset of link 0 %0d cycles after the offer lost flit %0d with LINK_FAULT %02h",
                       offset, route_id, fault[7:0]));
      end
      if (lost) begin
        lost_count = lost_count + 1;
      end
      if (lost || fault[0]) begin
        restart_link_zero();
        reg_write_value(REG_LINK_ENABLE, 32'h01);
      end
    end
    if (lost_count == 0) begin
      fail("no transmit reset of link 0 caught the lone flit in the transmit FIFO");
    end
    reg_write_value(REG_LINK_ENABLE, 32'hFF);
  endtask

  // Link 0 takes a transmit reset in traffic with tx_clk running, and no
  // flit is offered from the fall on. Flits that still wait once link 0 has
  // trained and sent what staging kept were lost, which must set the fault
  // bit of link 0. The link must train before it sends again.
  task automatic transmit_reset_in_traffic(input int delay, input real fall_ns, input real width_ns);
    logic [31:0] fault;
    int          waiting;
    traffic_mode = TRAFFIC_SPLIT;
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b1;
    wait_cycles(delay);
    @(posedge core_clk);
    #(fall_ns);
    tx_rst_n[0] = 1'b0;
    traffic_on = 1'b0;
    #(width_ns);
    tx_rst_n[0] = 1'b1;
    wait_training_end(0, 4000);
    wait_cycles(150);
    waiting = 0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      waiting = waiting + expected[domain].size();
    end
    reg_read(REG_LINK_FAULT, fault);
    $display("[%0.2f ns] %0.3f ns transmit reset of link 0 in traffic: %0d flits waiting, %0d training flits first, LINK_FAULT %02h",
             $realtime, width_ns, waiting, retrain_flits[0], fault[7:0]);
    if (waiting != 0 && !fault[0]) begin
      fail($sformatf("a %0.3f ns transmit reset of link 0 in traffic lost %0d flits with LINK_FAULT %02h",
                     width_ns, waiting, fault[7:0]));
    end
    restart_link_zero();
  endtask

  // ============================================================== runs

  // A lone data flit on link 3 meets a transmit reset that falls one core
  // cycle later in every trial, each offer at the same tx_data word phase.
  // The flit is kept in staging and delivered, or it is lost with the link's
  // fault bit set. The sweep ends at the first trial that sets the fault,
  // because the flit had left staging by then.
  task automatic framing_transmit_reset();
    logic [31:0] fault;
    int          domain;
    int          kept;
    bit          lost;
    string       outcome;
    domain = 1;
    kept = 0;
    traffic_on = 1'b0;
    traffic_mode = TRAFFIC_SINGLE;
    single_domain[0] = domain;
    reg_write_value(REG_LINK_ENABLE, 32'h08);
    wait_cycles(300);

    for (int offset = FRAMING_FIRST; offset <= FRAMING_LAST; offset++) begin
      do begin
        wait_settled();
      end while (!frame_locked[3] || frame_word[3] != 0);
      traffic_on = 1'b1;
      single_left[0] = 1;
      wait_cycles(offset);
      #(core_period_ns * 0.05);
      tx_rst_n[3] = 1'b0;
      #40.0;
      tx_rst_n[3] = 1'b1;
      wait_trained(4000);
      wait_cycles(300);
      reg_read(REG_LINK_FAULT, fault);
      lost = expected[domain].size() != 0;
      outcome = lost ? "lost" : "delivered";
      $display("[%0.2f ns] transmit reset %0d cycles after the offer: flit %s, LINK_FAULT %02h",
               $realtime, offset, outcome, fault[7:0]);
      if (lost && !fault[3]) begin
        fail($sformatf("a transmit reset %0d cycles after the offer lost the flit with LINK_FAULT clear", offset));
      end
      if (!lost && !fault[3]) begin
        kept = kept + 1;
      end
      if (fault[3] || lost) begin
        recover_by_core_reset();
        reg_write_value(REG_LINK_ENABLE, 32'h08);
        wait_cycles(300);
      end
      if (fault[3]) begin
        break;
      end
    end
    if (kept == 0 || !fault[3]) begin
      fail($sformatf("the sweep of link 3 kept %0d flits and ended with LINK_FAULT %02h", kept, fault[7:0]));
    end
    reg_write_value(REG_LINK_ENABLE, 32'hFF);
  endtask

  // transmit resets of links 0 to 6
  task automatic common_reset(input logic level);
    for (int link = 0; link < 7; link++) begin
      tx_rst_n[link] = level;
    end
  endtask

  // Links 0 to 6 take a transmit reset in the same instant, at a core
  // cycle that moves one step per trial against the offer of a lone flit.
  // Every core side stops at the first core edge after the fall, so the
  // flit goes to link 0 if it is picked before the links stop, and to
  // link 7 otherwise. Any other link stopped late.
  task automatic common_transmit_reset();
    int  carried [COMMON_FIRST:COMMON_LAST];
    int  domain;
    real fall_ns;
    int  early;
    int  late;
    domain = 1;
    traffic_on = 1'b0;
    traffic_mode = TRAFFIC_SINGLE;
    single_domain[0] = domain;
    reg_write_value(REG_LINK_ENABLE, 32'hFF);
    wait_cycles(COMMON_SPACING);

    for (int offset = COMMON_FIRST; offset <= COMMON_LAST; offset++) begin
      route_id = next_flit_id;
      route_link = -1;
      wait_settled();
      if (offset <= 0) begin
        #(core_period_ns * 0.05);
        common_reset(1'b0);
        fall_ns = $realtime;
        wait_cycles(-offset);
        #(core_period_ns * 0.25);
        traffic_on = 1'b1;
        single_left[0] = 1;
      end else begin
        traffic_on = 1'b1;
        single_left[0] = 1;
        wait_cycles(offset);
        #(core_period_ns * 0.3);
        common_reset(1'b0);
        fall_ns = $realtime;
      end
      #(40.0 - ($realtime - fall_ns));
      common_reset(1'b1);
      wait_trained(4000);
      wait_cycles(COMMON_SPACING);
      carried[offset] = route_link;
      $display("[%0.2f ns] links 0 to 6 reset %0d cycles after the offer: flit %0d on link %0d, %0d waiting",
               $realtime, offset, route_id, route_link, expected[domain].size());
      if (route_link != 0 && route_link != 7) begin
        fail($sformatf("flit offered %0d cycles before links 0 to 6 took a transmit reset went to link %0d",
                       offset, route_link));
      end
    end

    // late resets find the flit on link 0, early ones send it to link 7
    early = COMMON_LAST + 1;
    late = COMMON_FIRST - 1;
    for (int offset = COMMON_FIRST; offset <= COMMON_LAST; offset++) begin
      if (carried[offset] == 7) begin
        late = offset;
      end
      if (carried[offset] == 0 && early > COMMON_LAST) begin
        early = offset;
      end
    end
    if (early > COMMON_LAST || late < COMMON_FIRST || late > early) begin
      fail($sformatf("the sweep did not cross the stop cycle in order (last to link 7 at %0d, first to link 0 at %0d)",
                     late, early));
    end
  endtask

  // sustained workload and throughput window
  task automatic run_workload();
    longint ingress_start;
    longint egress_start;
    real    start_ns;
    int     ingress_rate;
    int     egress_rate;
    traffic_mode = TRAFFIC_SPLIT;
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b1;
    wait_trained(3000);
    wait_cycles(1000);

    wait_settled();
    ingress_start = ingress_total;
    egress_start = egress_total;
    start_ns = $realtime;
    repeat (MEASURE_WINDOW - 1) @(posedge core_clk);
    wait_settled();
    ingress_rate = int'((ingress_total - ingress_start) * 1000 / longint'(MEASURE_WINDOW));
    egress_rate = int'((egress_total - egress_start) * 1000 / longint'(MEASURE_WINDOW));
    $display("FIGURE window_start_ns %0d", int'(start_ns));
    $display("FIGURE window_end_ns %0d", int'($realtime));
    $display("FIGURE ingress_flits_per_kcycle %0d", ingress_rate);
    $display("FIGURE egress_flits_per_kcycle %0d", egress_rate);
    if (ingress_rate < FLITS_GOAL || egress_rate < FLITS_GOAL) begin
      fail($sformatf("throughput %0d in, %0d out per 1000 cycles, goal %0d", ingress_rate, egress_rate, FLITS_GOAL));
    end
    for (int link = 0; link < LINKS; link++) begin
      $display("link %0d carried %0d data flits", link, data_flits_sent[link]);
    end

    drain_and_check(2000);
    expect_clean_status();
  endtask

  // lane 23 reset before its link trains, so it joins training late
  task automatic run_max_skew();
    longint      start [LINKS];
    logic [31:0] trained;
    logic [31:0] fault;
    logic [31:0] status;
    traffic_mode = TRAFFIC_SPLIT;
    ready_mode = READY_RANDOM;
    traffic_on = 1'b1;
    wait_cycles(5);
    stop_receive_lane(23);
    wait_trained(4000);
    wait_cycles(1000);

    // Link 0 fills its staging queue alone, then link 1 joins with no skew
    // and an empty queue. Its window totals overtake older ones still held
    // on link 0, which must be ignored, so no flit is dropped as out of
    // window.
    for (int link = 0; link < LINKS; link++) begin
      start[link] = data_flits_sent[link];
    end
    repeat (3) begin
      reg_write_value(REG_LINK_ENABLE, 32'h01);
      wait_cycles(300);
      reg_write_value(REG_LINK_ENABLE, 32'h03);
      wait_cycles(200);
      reg_write_value(REG_LINK_ENABLE, 32'hFF);
      wait_cycles(300);
    end
    $display("late link 0 carried %0d data flits, early link 1 %0d",
             data_flits_sent[0] - start[0], data_flits_sent[1] - start[1]);
    expect_register(REG_PROTOCOL_ERRORS, 32'hFFFF, 32'h0, "PROTOCOL_ERRORS after totals overtaken");

    drain_and_check(2000);
    expect_clean_status();

    // Lane 1 of link 0 moves early by two words in traffic. The lane error
    // must untrain the receiver before the broken flit reaches the CRC
    // check, so the fault is set and no CRC error is counted.
    traffic_on = 1'b1;
    wait_cycles(300);
    gain_left[GAIN_LANE] = GAIN_TOTAL;
    while (gain_left[GAIN_LANE] > 0) begin
      wait_cycles(1);
    end
    wait_cycles(GAIN_SETTLE);
    reg_read(REG_LINK_TRAINED, trained);
    if (trained[0]) begin
      fail($sformatf("LINK_TRAINED reads %02h %0d cycles after lane %0d moved early",
                     trained[7:0], GAIN_SETTLE, GAIN_LANE));
    end
    wait_trained(4000);
    reg_read(REG_LINK_FAULT, fault);
    reg_read(REG_LINK_STATUS, status);
    $display("[%0.2f ns] lane %0d moved early by %0.2f ns: LINK_TRAINED %02h, then LINK_FAULT %02h, LINK_STATUS_0 %08h",
             $realtime, GAIN_LANE, GRID_NS * GAIN_TOTAL, trained[7:0], fault[7:0], status);
    if (fault[7:0] != 8'h01) begin
      fail($sformatf("LINK_FAULT reads %02h after lane %0d moved early, expected 01", fault[7:0], GAIN_LANE));
    end
    if ((status & 32'h0000FF04) != 32'h00000004) begin
      fail($sformatf("LINK_STATUS_0 reads %08h after lane %0d moved early, expected 00000004 under mask 0000ff04",
                     status, GAIN_LANE));
    end
    recover_by_core_reset();
    wait_cycles(300);
    drain_and_check(2000);
    expect_clean_status();
  endtask

  // core reset in traffic, with a register read waiting in it
  task automatic run_core_reset();
    logic [31:0] data;
    traffic_mode = TRAFFIC_SPLIT;
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b1;
    wait_trained(3000);
    reg_write_value(REG_LINK_ENABLE, 32'h7E);
    wait_cycles(1200);

    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    fork
      reg_access(1'b0, REG_LINK_ENABLE, '0, data);
      begin
        wait_cycles(40);
        core_rst_n = 1'b1;
      end
    join
    if (data != 32'hFF) begin
      fail($sformatf("LINK_ENABLE reads %08h for a read made during core reset, expected 000000ff", data));
    end
    wait_trained(4000);
    expect_register(REG_LINK_FAULT,   32'hFF, 32'h00, "LINK_FAULT after core reset");
    expect_register(REG_DOMAIN_STALL, 32'hFF, 32'h00, "DOMAIN_STALL after core reset");
    for (int link = 0; link < LINKS; link++) begin
      data_flits_sent[link] = 0;
    end
    wait_cycles(1000);
    for (int link = 0; link < LINKS; link++) begin
      if (data_flits_sent[link] == 0) begin
        fail($sformatf("link %0d carried no data after core reset", link));
      end
    end
    drain_and_check(2000);
    expect_clean_status();

    // Short core resets in traffic. Every transmit crossing takes them, and
    // each link must train before it sends a flit.
    set_transmit_lag(0, PULSE_LAG_NS);
    foreach (CORE_PULSE_NS[pulse]) begin
      traffic_on = 1'b1;
      wait_cycles(300);
      @(posedge core_clk);
      #(PULSE_FALL_NS);
      core_rst_n = 1'b0;
      #(CORE_PULSE_NS[pulse]);
      core_rst_n = 1'b1;
      wait_trained(4000);
      wait_cycles(300);
      $display("[%0.2f ns] %0.3f ns core reset: link 0 sent %0d training flits first",
               $realtime, CORE_PULSE_NS[pulse], retrain_flits[0]);
      drain_and_check(2000);
      expect_clean_status();
    end

    // Core resets that fall and rise between two core edges, with data in
    // every transmit FIFO. The monitor sees no edge in reset, so the
    // scoreboard is cleared just after edge 1, where the fabric ports stop.
    foreach (INSIDE_FALL[index]) begin
      traffic_on = 1'b1;
      wait_cycles(300);
      @(posedge core_clk);
      #(core_period_ns * INSIDE_FALL[index]);
      core_rst_n = 1'b0;
      #(core_period_ns * INSIDE_WIDTH);
      core_rst_n = 1'b1;
      wait_settled();
      clear_scoreboard();
      wait_trained(4000);
      expect_register(REG_LINK_FAULT, 32'hFF, 32'h00,
                      $sformatf("LINK_FAULT after a core reset from %0.3f to %0.3f of a cycle",
                                INSIDE_FALL[index], INSIDE_FALL[index] + INSIDE_WIDTH));
      for (int link = 0; link < LINKS; link++) begin
        data_flits_sent[link] = 0;
      end
      wait_cycles(300);
      for (int link = 0; link < LINKS; link++) begin
        if (data_flits_sent[link] == 0) begin
          fail($sformatf("link %0d carried no data after a core reset inside one cycle", link));
        end
      end
      drain_and_check(2000);
      expect_clean_status();
    end
  endtask

  // read of ID cut by reg_rst_n, then a read in the first cycle after
  task automatic run_reg_reset();
    logic [31:0] data;
    traffic_mode = TRAFFIC_SPLIT;
    ready_mode = READY_RANDOM;
    traffic_on = 1'b1;
    wait_trained(3000);
    reg_write_value(REG_LINK_ENABLE, 32'hBF);
    wait_cycles(500);

    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_write = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    @(posedge reg_clk);
    #(REG_DRIVE_NS + 1.0);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(posedge reg_clk);
    #(REG_DRIVE_NS + 1.0);
    reg_rst_n = 1'b1;
    reg_access(1'b0, REG_LINK_ENABLE, '0, data, 1'b0);
    if (data[7:0] != 8'hBF) begin
      fail($sformatf("LINK_ENABLE reads %08h in the first access after reg_rst_n, expected 000000bf", data));
    end
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after reg_rst_n");

    wait_cycles(1000);
    reg_write_value(REG_LINK_ENABLE, 32'hFF);
    drain_and_check(2000);
    expect_clean_status();
  endtask

  // transmit reset of link 3 in traffic
  task automatic run_tx_reset();
    real target_ns;
    traffic_mode = TRAFFIC_SPLIT;
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b1;

    // Lane 12 is held in reset through power-on training and released, with
    // its clock running, just after it launches an index-0 mark. The first
    // edge after the release samples the mark while the lane side is still
    // in reset, so link 3 must train on the next mark, 32 words later.
    rx_rst_n[12] = 1'b0;
    wait_cycles(100);
    release_lane = 12;
    wait (release_lane < 0);
    target_ns = release_mark_ns + core_period_ns * MARK_WORDS;
    wait_cycles(int'((target_ns - REG_TO_SAMPLE - $realtime) / core_period_ns));
    expect_register(REG_LINK_STATUS + 12'(4 * 3), 32'h1, 32'h0, "LINK_STATUS_3 rx trained one mark period after lane 12 left reset");
    target_ns = release_mark_ns + core_period_ns * (MARK_WORDS + TRAIN_LATE);
    wait_cycles(int'((target_ns - REG_TO_SAMPLE - $realtime) / core_period_ns));
    expect_register(REG_LINK_STATUS + 12'(4 * 3), 32'h1, 32'h1, "LINK_STATUS_3 rx trained on the mark after");
    wait_trained(3000);
    wait_cycles(1000);
    stop_transmit_link(3);
    expect_register(REG_LINK_TRAINED, 32'h08, 32'h00, "LINK_TRAINED bit 3 after the transmit reset");
    wait_trained(4000);
    wait_cycles(1100);
    expect_link_fault(3);
    recover_by_core_reset();
    wait_cycles(800);
    drain_and_check(2000);
    expect_clean_status();

    framing_transmit_reset();
    lone_flit_transmit_reset();

    // Link 0 in traffic, 20 cycles with tx_clk running. Every trial starts
    // from a core reset, so the transmit FIFO pointers move one word a cycle
    // from the same point, and a fall one cycle later in each trial meets
    // every pointer value. A cut flit on the lanes sets the fault through
    // the loopback receiver, so only a fall on a flit boundary tests the
    // transmit side.
    restart_link_zero();
    for (int trial = 0; trial < TRAFFIC_RESETS; trial++) begin
      transmit_reset_in_traffic(TRAFFIC_WAIT + trial, LONE_FALL_NS, core_period_ns * LONE_RESET);
    end

    // short pulses in traffic
    set_transmit_lag(0, PULSE_LAG_NS);
    foreach (PULSE_NS[pulse]) begin
      transmit_reset_in_traffic(TRAFFIC_WAIT, PULSE_FALL_NS, PULSE_NS[pulse]);
    end

    traffic_mode = TRAFFIC_SPLIT;
    traffic_on = 1'b1;
    wait_cycles(500);
    drain_and_check(2000);
    expect_clean_status(32'hFF);
  endtask

  // late clocks at power-up, then resets of lane 21 (link 5, lane 1) and lane 3
  task automatic run_rx_reset();
    longint start;
    traffic_mode = TRAFFIC_SPLIT;
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b1;
    wait_trained(3000);
    wait_cycles(1000);
    stop_receive_lane(21);
    expect_register(REG_LINK_TRAINED, 32'h20, 32'h00, "LINK_TRAINED bit 5 after the lane reset");
    wait_trained(4000);
    wait_cycles(1100);
    expect_link_fault(5);
    recover_by_core_reset();
    wait_cycles(800);
    drain_and_check(2000);
    expect_clean_status();

    // Lane 3 of link 0 reset in traffic with its clock running. The
    // receiver loses training as the reset reaches the core side, so no
    // flit is checked until it has trained again.
    traffic_on = 1'b1;
    wait_cycles(500);
    start = training_sent[0];
    rx_rst_n[3] = 1'b0;
    #40.0;
    rx_rst_n[3] = 1'b1;
    wait_cycles(400);
    expect_register(REG_LINK_STATUS, 32'h0000FF05, 32'h00000005, "LINK_STATUS_0 after the reset of lane 3");
    if (training_sent[0] - start < 64) begin
      fail($sformatf("link 0 sent %0d training flits after the reset of lane 3", training_sent[0] - start));
    end
    expect_register(REG_LINK_FAULT, 32'hFF, 32'h01, "LINK_FAULT after the reset of lane 3");
    recover_by_core_reset();
    wait_cycles(500);
    drain_and_check(2000);
    expect_clean_status();

    // A short reset of lane 1 of link 0 in traffic. The scoreboard sees any
    // corrupted or repeated flit that the receiver lets through.
    traffic_on = 1'b1;
    wait_cycles(300);
    start = training_sent[0];
    @(posedge core_clk);
    #(PULSE_FALL_NS);
    rx_rst_n[1] = 1'b0;
    #(LANE_PULSE_NS);
    rx_rst_n[1] = 1'b1;
    wait_cycles(400);
    expect_register(REG_LINK_STATUS, 32'h00000005, 32'h00000005, "LINK_STATUS_0 after a short reset of lane 1");
    if (training_sent[0] - start < TRAIN_FLITS) begin
      fail($sformatf("link 0 sent %0d training flits after a short reset of lane 1", training_sent[0] - start));
    end
    expect_register(REG_LINK_FAULT, 32'hFF, 32'h01, "LINK_FAULT after a short reset of lane 1");
    recover_by_core_reset();
    wait_cycles(300);
    drain_and_check(2000);
    expect_clean_status();
  endtask

  // transmit reset of idle link 6, then all traffic on link 6
  task automatic run_tx_reset_idle();
    longint      start;
    logic [31:0] data;
    traffic_mode = TRAFFIC_SPLIT;
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b1;
    wait_trained(3000);
    reg_write_value(REG_LINK_ENABLE, 32'hBF);
    wait_cycles(300);
    start = data_flits_sent[6];
    wait_cycles(300);
    if (data_flits_sent[6] != start) begin
      fail("link 6 carried data while disabled");
    end
    stop_transmit_link(6);
    expect_register(REG_LINK_TRAINED, 32'h40, 32'h00, "LINK_TRAINED bit 6 after the transmit reset");
    wait_trained(4000);
    wait_cycles(100);
    reg_write_value(REG_LINK_ENABLE, 32'h40);
    start = data_flits_sent[6];
    wait_cycles(1000);
    $display("link 6 carried %0d data flits after its transmit reset", data_flits_sent[6] - start);
    if (data_flits_sent[6] - start < 200) begin
      fail("link 6 carried too little data after its transmit reset");
    end
    reg_write_value(REG_LINK_ENABLE, 32'hFF);
    wait_cycles(300);
    drain_and_check(2000);
    expect_register(REG_LINK_TRAINED, 32'hFF, 32'hFF, "LINK_TRAINED");
    expect_register(REG_LINK_FAULT,   32'hFF, 32'h00, "LINK_FAULT after realignment");
    reg_read(REG_LINK_STATUS + 12'(4 * 6), data);
    $display("LINK_STATUS_6 reads %08h, %0d CRC errors during realignment", data, data[15:8]);
    expect_register(REG_DOMAIN_STALL, 32'hFF, 32'h00, "DOMAIN_STALL");

    common_transmit_reset();
    drain_and_check(2000);
    expect_clean_status(32'hFF);
  endtask

  // one bit flipped in a data flit, then in a credit-only header
  task automatic run_crc_error();
    int          waited;
    real         present_ns;
    real         target_ns;
    wait_trained(3000);

    // Two flits of domain 2 alone, the first corrupted. The second is
    // present from about 8 cycles after its last word leaves deskew, which
    // fixes when the 1024-cycle stall count starts.
    traffic_mode = TRAFFIC_SINGLE;
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b1;
    corrupt_id = next_flit_id;
    latency_lanes_seen = 0;
    latency_last_word = 0.0;
    single_domain[0] = 2;
    single_watch = 1'b1;
    single_left[0] = 2;
    waited = 0;
    while ((!corrupt_done || latency_lanes_seen < 4) && waited < 1000) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    single_watch = 1'b0;
    if (!corrupt_done || latency_lanes_seen != 4) begin
      fail("the marked flits never reached a lane");
      return;
    end
    $display("[%0.2f ns] corrupted flit %0d of domain %0d (sequence %0d) on link %0d",
             $realtime, corrupt_id, corrupt_domain, corrupt_seq, corrupt_link);

    // The presence time is known to within the front end's 3 cycles. A read
    // is taken at the second reg_clk edge after the call and sampled a few
    // core cycles later, which adds about 10 ns of spread. Both reads keep
    // clear of 1024 cycles by more than that.
    present_ns = latency_last_word + core_period_ns * (real'(FRONT_END_MIN + FRONT_END_MAX) / 2.0 + PRESENT_CYCLES);
    target_ns = present_ns + core_period_ns * (STALL_CYCLES - STALL_EARLY);
    wait_cycles(int'((target_ns - REG_TO_SAMPLE - $realtime) / core_period_ns));
    expect_register(REG_DOMAIN_STATE + 12'(4 * corrupt_domain), 32'h3FF, {22'h0, 2'b00, 8'(corrupt_seq)},
                    $sformatf("DOMAIN_STATE_%0d %0d cycles after a later flit", corrupt_domain, STALL_CYCLES - STALL_EARLY));
    target_ns = present_ns + core_period_ns * (STALL_CYCLES + STALL_LATE);
    wait_cycles(int'((target_ns - REG_TO_SAMPLE - $realtime) / core_period_ns));
    expect_register(REG_DOMAIN_STATE + 12'(4 * corrupt_domain), 32'h3FF, {22'h0, 2'b10, 8'(corrupt_seq)},
                    $sformatf("DOMAIN_STATE_%0d %0d cycles after a later flit", corrupt_domain, STALL_CYCLES + STALL_LATE));
    expect_register(REG_DOMAIN_STALL, 32'hFF, 32'h01 << corrupt_domain, "DOMAIN_STALL after 1024 cycles");

    // the window fills behind the lost flit
    traffic_mode = TRAFFIC_SPLIT;
    wait_cycles(600);

    expect_link_fault(corrupt_link);
    if (!stuck_domains(STALL_CYCLES + 100)[corrupt_domain]) begin
      fail($sformatf("domain %0d still delivers after its flit was lost", corrupt_domain));
    end
    expect_register(REG_DOMAIN_STALL, 32'hFF, 32'h01 << corrupt_domain, "DOMAIN_STALL");
    expect_register(REG_LINK_STATUS + 12'(4 * corrupt_link), 32'h0000FF04, 32'h00000104,
                    "LINK_STATUS of the corrupted link");
    expect_register(REG_DOMAIN_STATE + 12'(4 * corrupt_domain), 32'h3F0003FF,
                    {2'b00, 6'd32, 14'h0, 2'b10, 8'(corrupt_seq)}, "DOMAIN_STATE of the stalled domain");

    // the stall condition persists, so it wins over the clear
    reg_write_value(REG_DOMAIN_STALL, 32'hFF);
    expect_register(REG_DOMAIN_STALL, 32'hFF, 32'h01 << corrupt_domain, "DOMAIN_STALL after a clear that meets the set");
    reg_write_value(REG_LINK_FAULT, 32'h00);
    expect_register(REG_LINK_FAULT, 32'hFF, 32'h01 << corrupt_link, "LINK_FAULT after writing 0");
    reg_write_value(REG_LINK_FAULT, 32'hFF);
    expect_register(REG_LINK_FAULT, 32'hFF, 32'h01 << corrupt_link, "LINK_FAULT after a clear, which holds until core reset");

    recover_by_core_reset();
    expect_register(REG_LINK_STATUS + 12'(4 * corrupt_link), 32'h0000FF04, 32'h0, "LINK_STATUS after core reset");
    wait_cycles(800);
    drain_and_check(2000);
    expect_clean_status();

    // A credit-only flit that fails the CRC with its type read as data sets
    // the fault, but nothing is lost and nothing is granted for it.
    type_link = 2;
    wait_cycles(300);
    if (!type_done) begin
      fail("no credit-only flit on link 2 to corrupt");
    end
    traffic_on = 1'b1;
    wait_cycles(1000);
    drain_and_check(2000);
    expect_register(REG_LINK_STATUS + 12'(4 * 2), 32'hFFFFFFFF, 32'h00000107, "LINK_STATUS_2 after a bad credit-only flit");
    expect_register(REG_LINK_FAULT,      32'hFFFFFFFF, 32'h04, "LINK_FAULT after a bad credit-only flit");
    expect_register(REG_DOMAIN_STALL,    32'hFFFFFFFF, 32'h00, "DOMAIN_STALL after a bad credit-only flit");
    expect_register(REG_PROTOCOL_ERRORS, 32'hFFFFFFFF, 32'h00, "PROTOCOL_ERRORS after a bad credit-only flit");

    // Link 2's transmit clock runs at twice the rate for 20 ns, so its FIFO
    // runs empty inside flits, and then at half the rate for 40 ns, which
    // takes back the 20 words that the lane model gained. The broken flits
    // fail the CRC at the receiver, and the link retrains.
    tx_unframed[2] = 1'b1;
    tx_half_ns[2] = 0.25;
    #20.0;
    tx_half_ns[2] = 1.0;
    #40.0;
    tx_half_ns[2] = 0.5;
    tx_unframed[2] = 1'b0;
    wait_cycles(300);
    wait_trained(4000);
    traffic_on = 1'b1;
    wait_cycles(500);
    drain_and_check(2000);
    expect_register(REG_LINK_FAULT, 32'hFFFFFFFF, 32'h04, "LINK_FAULT after a transmit underflow");

    // CRC errors that lose nothing, an odd count on link 1 and a count to
    // saturation on link 6
    noise_left[1] = NOISE_FIRST + 1;
    noise_left[6] = NOISE_FIRST;
    waited = 0;
    while ((noise_left[1] > 0 || noise_left[6] > 0) && waited < 500) begin
      wait_cycles(10);
      waited = waited + 10;
    end
    wait_cycles(100);
    expect_register(REG_LINK_STATUS + 12'(4 * 1), 32'hFFFFFFFF, {16'h0, 8'(NOISE_FIRST + 1), 8'h03},
                    $sformatf("LINK_STATUS_1 after %0d CRC errors", NOISE_FIRST + 1));
    expect_register(REG_LINK_STATUS + 12'(4 * 6), 32'hFFFFFFFF, {16'h0, 8'(NOISE_FIRST), 8'h03},
                    $sformatf("LINK_STATUS_6 after %0d CRC errors", NOISE_FIRST));
    noise_left[6] = NOISE_TOTAL - NOISE_FIRST;
    waited = 0;
    while (noise_left[6] > 0 && waited < 4000) begin
      wait_cycles(10);
      waited = waited + 10;
    end
    wait_cycles(100);

    // reg_clk is exactly ten core cycles, so every read samples on the same
    // core cycle parity. One stretched reg_clk phase moves the second read
    // to the other parity.
    expect_register(REG_LINK_STATUS + 12'(4 * 6), 32'hFFFFFFFF, 32'h0000FF03,
                    $sformatf("LINK_STATUS_6 after %0d CRC errors", NOISE_TOTAL));
    reg_clock_shift_ns = core_period_ns;
    expect_register(REG_LINK_STATUS + 12'(4 * 6), 32'hFFFFFFFF, 32'h0000FF03,
                    $sformatf("LINK_STATUS_6 after %0d CRC errors, one core cycle later", NOISE_TOTAL));
    expect_register(REG_LINK_TRAINED,    32'hFFFFFFFF, 32'hFF, "LINK_TRAINED after CRC errors three in a row");
    expect_register(REG_LINK_FAULT,      32'hFFFFFFFF, 32'h04, "LINK_FAULT after CRC errors on credit-only flits");

    // Four CRC errors in a row on link 5, data behind them. The receiver
    // drops training, and the data that reaches it before the far end
    // learns is lost, so the run of errors must set the fault.
    recover_by_core_reset();
    traffic_mode = TRAFFIC_SPLIT;
    traffic_on = 1'b1;
    wait_cycles(300);
    error_run_link = 5;
    waited = 0;
    while (!error_run_done && waited < 200) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    if (!error_run_done) begin
      fail("no data flit on link 5 to put the CRC errors ahead of");
    end
    wait_cycles(STALL_CYCLES + 300);

    expect_register(REG_LINK_STATUS + 12'(4 * 5), 32'h0000FF04, 32'h00000404,
                    "LINK_STATUS_5 after four CRC errors in a row ahead of data");
    expect_register(REG_LINK_FAULT, 32'hFF, 32'h20, "LINK_FAULT after four CRC errors in a row ahead of data");
    expect_link_fault(5);

    // Runs of four on link 0, disabled so that only its own credit-only
    // flits pass. Errors 2 to 4 reading training, as on the old boundary
    // after a far transmitter's reset, set no fault. Errors 2 and 3 reading
    // credit-only do, though error 4 reads training.
    recover_by_core_reset();
    drain_and_check(2000);
    reg_write_value(REG_LINK_ENABLE, 32'hFE);
    wait_cycles(200);
    fill_error_run(1, 1'b0, 0);
    fill_error_run(3, 1'b1, 4);

    // Link 0's transmit clock at twice and then half the rate, as on link 2.
    // Flits break as the FIFO runs empty, but each flit that starts after
    // idle words must leave whole.
    whole_link = 0;
    whole_left = 0;
    whole_idle = 1'b0;
    whole_starts = 0;
    whole_broken = 0;
    tx_unframed[0] = 1'b1;
    tx_half_ns[0] = 0.25;
    #20.0;
    tx_half_ns[0] = 1.0;
    #40.0;
    tx_half_ns[0] = 0.5;
    tx_unframed[0] = 1'b0;
    whole_link = -1;
    $display("[%0.2f ns] link 0 at twice the rate: %0d flits started after idle words, %0d of them broken",
             $realtime, whole_starts, whole_broken);
    if (whole_starts == 0 || whole_broken != 0) begin
      fail($sformatf("link 0 at twice the rate started %0d flits after idle words and broke %0d of them",
                     whole_starts, whole_broken));
    end
    wait_cycles(300);
    wait_trained(4000);
    reg_write_value(REG_LINK_ENABLE, 32'hFF);

    recover_by_core_reset();
    traffic_mode = TRAFFIC_SPLIT;
    traffic_on = 1'b1;
    wait_cycles(300);
    drain_and_check(2000);
    expect_clean_status();

    // A burst error turns lane 0 of a data flit's word 0 into a training mark
    // on link 0, then on link 4, in traffic. The receiver drops training, and
    // the data that reaches it before the far end learns is lost.
    for (int link = 0; link < LINKS; link = link + 4) begin
      traffic_on = 1'b1;
      wait_cycles(300);
      mark_index = (link == 0) ? 3'd0 : 3'd5;
      mark_done = 1'b0;
      mark_link = link;
      waited = 0;
      while (!mark_done && waited < 200) begin
        wait_cycles(1);
        waited = waited + 1;
      end
      if (!mark_done) begin
        mark_link = -1;
        fail($sformatf("no data flit on link %0d to put a training mark in", link));
      end
      wait_trained(4000);
      wait_cycles(300);
      expect_register(REG_LINK_FAULT, 32'hFF, 32'h01 << link,
                      $sformatf("LINK_FAULT after a training mark on lane 0 of a data flit on link %0d", link));
      recover_by_core_reset();
    end
    traffic_on = 1'b1;
    wait_cycles(300);
    drain_and_check(2000);
    expect_clean_status();
  endtask

  // both egress ports held, released, then port 1 held alone
  task automatic run_backpressure();
    logic [31:0] state;
    logic [7:0]  full;
    longint      start;
    longint      port0_start;
    traffic_mode = TRAFFIC_SPLIT;
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b1;
    wait_trained(3000);
    wait_cycles(500);

    ready_mode = READY_HOLD_BOTH;
    wait_cycles(800);
    start = ingress_total;
    wait_cycles(400);
    if (ingress_total != start) begin
      fail($sformatf("%0d flits accepted with every window full", ingress_total - start));
    end
    // A port stops as the domain at its head reaches 32, so the others of
    // that port may stay up to three short.
    full = '0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      reg_read(REG_DOMAIN_STATE + 12'(4 * domain), state);
      if (state[29:24] < 6'd29 || state[29:24] > 6'd32) begin
        fail($sformatf("domain %0d has %0d window credits outstanding with its egress port held", domain, state[29:24]));
      end
      full[domain] = state[29:24] == 6'd32;
    end
    if (full[3:0] == 0 || full[7:4] == 0) begin
      fail($sformatf("no full window on a held port (full domains %02h)", full));
    end

    ready_mode = READY_ALWAYS;
    wait_cycles(1000);
    start = egress_total;
    wait_cycles(1000);
    $display("%0d flits delivered in 1000 cycles after the release", egress_total - start);
    if (egress_total - start < 1900) begin
      fail($sformatf("only %0d flits delivered in 1000 cycles after the release", egress_total - start));
    end

    ready_mode = READY_HOLD_PORT1;
    wait_cycles(500);
    port0_start = ingress_port_total[0];
    wait_cycles(500);
    if (ingress_port_total[0] - port0_start < 450) begin
      fail($sformatf("ingress port 0 took %0d flits in 500 cycles while egress port 1 was held",
                     ingress_port_total[0] - port0_start));
    end

    // ready toggled every cycle, the two ports in opposite phase
    ready_mode = READY_TOGGLE;
    wait_cycles(300);
    start = egress_total;
    wait_cycles(1000);
    $display("%0d flits delivered in 1000 cycles with ready toggled", egress_total - start);
    if (egress_total - start < 950) begin
      fail($sformatf("only %0d flits delivered in 1000 cycles with ready high half the time",
                     egress_total - start));
    end

    ready_mode = READY_ALWAYS;
    wait_cycles(500);
    drain_and_check(2000);
    expect_clean_status();
  endtask

  // link 2 alone at full ingress rate
  task automatic run_single_link();
    longint start [LINKS];
    longint accepted;
    longint shared_start [2];
    longint shared [2];
    int     percent;
    wait_trained(3000);
    reg_write_value(REG_LINK_ENABLE, 32'h04);
    for (int link = 0; link < LINKS; link++) begin
      start[link] = data_flits_sent[link];
    end
    traffic_mode = TRAFFIC_RANDOM;
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b1;
    wait_cycles(500);
    accepted = ingress_total;
    shared_start = contended_total;
    wait_cycles(2000);
    $display("FIGURE single_link_flits_per_kcycle %0d", int'((ingress_total - accepted) / 2));

    // fair share of the link while both ports offer
    for (int port = 0; port < 2; port++) begin
      shared[port] = contended_total[port] - shared_start[port];
    end
    for (int port = 0; port < 2; port++) begin
      percent = (shared[0] + shared[1] == 0) ? 0 : int'(100 * shared[port] / (shared[0] + shared[1]));
      $display("FIGURE single_link_port%0d_percent %0d", port, percent);
      if (percent < FAIR_PERCENT) begin
        fail($sformatf("ingress port %0d took %0d of %0d flits while both ports offered, under %0d%%",
                       port, shared[port], shared[0] + shared[1], FAIR_PERCENT));
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (link != 2 && data_flits_sent[link] != start[link]) begin
        fail($sformatf("disabled link %0d carried %0d data flits", link, data_flits_sent[link] - start[link]));
      end
    end
    drain_and_check(2000);

    stale_staging(3);
    drain_and_check(2000);
    reg_write_value(REG_LINK_ENABLE, 32'hFF);
    expect_clean_status();
  endtask

  // The deskew output is not visible at the ports, so the latency is taken
  // from the rx_clk edge that launches the flit's last word on its latest
  // lane to the core edge that sets outP_valid. The largest front end of
  // that lane (7 cycles of elastic buffer crossing, 2 spare words of deskew
  // wait and 1 cycle out of deskew) is subtracted, which gives a lower bound
  // that is held to the limit. The smallest front end (6 and 1 cycles)
  // gives the printed upper bound.
  task automatic run_latency();
    int     cycles;
    int     upper;
    int     worst;
    int     worst_upper;
    int     domain;
    real    span;
    real    worst_span;
    longint start;
    longint start_cycle;
    longint start_link [LINKS];
    int     rate;
    wait_trained(3000);
    traffic_mode = TRAFFIC_SINGLE;
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b1;
    worst = 0;
    worst_upper = 0;
    worst_span = 0.0;
    for (int watched = 0; watched < DOMAINS; watched++) begin
      latency_lanes_seen = 0;
      latency_last_word = 0.0;
      latency_delivered = 1'b0;
      single_domain[watched / 4] = watched;
      single_watch = 1'b1;
      single_left[watched / 4] = 1;
      fork
        wait (latency_delivered);
        wait_cycles(1000);
      join_any
      disable fork;
      single_watch = 1'b0;
      if (!latency_delivered || latency_lanes_seen != 4) begin
        fail($sformatf("latency flit of domain %0d: delivered %0d, lane words seen %0d",
                       watched, latency_delivered, latency_lanes_seen));
        continue;
      end
      span = latency_out_time - core_period_ns - latency_last_word;
      cycles = int'($ceil((span - 2.0 * GRID_NS) / core_period_ns)) - FRONT_END_MAX;
      upper = int'($floor((span + 2.0 * GRID_NS) / core_period_ns)) - FRONT_END_MIN;
      $display("domain %0d via link %0d: %0.2f ns from the last word launch to out%0d_valid, %0d to %0d cycles from deskew",
               watched, latency_link, span, watched / 4, cycles, upper);
      if (cycles > worst) begin
        worst = cycles;
      end
      if (upper > worst_upper) begin
        worst_upper = upper;
      end
      if (span > worst_span) begin
        worst_span = span;
      end
      wait_cycles(200);
    end
    $display("FIGURE rx_to_egress_ns %0.2f", worst_span);
    $display("FIGURE deskew_to_egress_upper_cycles %0d", worst_upper);
    $display("FIGURE deskew_to_egress_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("at least %0d cycles from deskew to egress, limit %0d", worst, LATENCY_LIMIT));
    end

    // back-to-back flits of one domain into an idle egress port, each
    // released as soon as its second half is written
    for (int port = 0; port < 2; port++) begin
      domain = (port == 0) ? 1 : 6;
      single_domain[port] = domain;
      single_left[port] = BURST_FLITS;
      wait_cycles(400);
      if (single_left[port] != 0 || expected[domain].size() != 0) begin
        fail($sformatf("burst of domain %0d: %0d flits not sent, %0d not delivered",
                       domain, single_left[port], expected[domain].size()));
      end
    end

    // Both ingress ports offer domain 2 into an empty window, and a pair
    // is stamped in every cycle.
    wait_cycles(200);
    single_domain[0] = 2;
    single_domain[1] = 2;
    start = ingress_total;
    start_cycle = cycle;
    single_left[0] = PAIR_FLITS;
    single_left[1] = PAIR_FLITS;
    while (ingress_total - start < 2 * PAIR_FLITS && cycle - start_cycle < 200) begin
      wait_cycles(1);
    end
    $display("FIGURE pair_burst_cycles %0d", cycle - start_cycle);
    if (cycle - start_cycle > PAIR_CYCLES) begin
      fail($sformatf("%0d flits of one domain on both ingress ports took %0d cycles, limit %0d",
                     2 * PAIR_FLITS, cycle - start_cycle, PAIR_CYCLES));
    end
    wait_cycles(300);

    // Lone flits of egress port 0 with links 1 and 2 enabled. Both are
    // idle with every credit back, so the tie goes to link 1.
    reg_write_value(REG_LINK_ENABLE, 32'h06);
    wait_cycles(LONE_SPACING);
    single_domain[0] = 1;
    for (int flit = 0; flit < LONE_FLITS; flit++) begin
      for (int link = 0; link < LINKS; link++) begin
        start_link[link] = data_flits_sent[link];
      end
      single_left[0] = 1;
      wait_cycles(LONE_SPACING);
      if (data_flits_sent[1] - start_link[1] != 1 || data_flits_sent[2] != start_link[2]) begin
        fail($sformatf("lone flit %0d went %0d to link 1 and %0d to link 2, expected link 1", flit,
                       data_flits_sent[1] - start_link[1], data_flits_sent[2] - start_link[2]));
      end
    end

    // Egress port 1 alone takes a flit per cycle from seven links.
    reg_write_value(REG_LINK_ENABLE, 32'hDF);
    traffic_mode = TRAFFIC_PORT1;
    wait_cycles(400);
    start = egress_port_total[1];
    wait_cycles(1000);
    rate = int'(egress_port_total[1] - start);
    $display("FIGURE egress1_alone_flits_per_kcycle %0d", rate);
    if (rate < PORT_GOAL) begin
      fail($sformatf("egress port 1 delivered %0d flits in 1000 cycles with link 5 disabled, goal %0d", rate, PORT_GOAL));
    end
    reg_write_value(REG_LINK_ENABLE, 32'hFF);

    // back-to-back flits from each partition to egress port 0, with no
    // domain shared between the ingress ports
    traffic_mode = TRAFFIC_PORT0;
    wait_cycles(1200);
    reg_write_value(REG_LINK_ENABLE, 32'h01);
    wait_cycles(600);
    reg_write_value(REG_LINK_ENABLE, 32'hFF);
    drain_and_check(2000);
    expect_clean_status();
  endtask

  // register map, W1C, the four-phase port and scan_mode
  task automatic run_registers();
    logic [31:0] data;
    longint      start;
    wait_trained(3000);

    expect_register(REG_ID,           32'hFFFFFFFF, ID_VALUE, "ID");
    expect_register(12'h003,          32'hFFFFFFFF, ID_VALUE, "ID at byte address 3");
    expect_register(REG_LINK_ENABLE,  32'hFFFFFFFF, 32'hFF,   "LINK_ENABLE at reset");
    reg_access(1'b1, REG_LINK_ENABLE, 32'h5A, data);
    if (data != 32'hFF) begin
      fail($sformatf("a write to LINK_ENABLE returns %08h, not the value before it", data));
    end
    expect_register(REG_LINK_ENABLE,  32'hFFFFFFFF, 32'h5A,   "LINK_ENABLE");
    reg_write_value(REG_LINK_ENABLE, 32'hFFFFFF00);
    expect_register(REG_LINK_ENABLE,  32'hFFFFFFFF, 32'h00,   "LINK_ENABLE upper bits");
    reg_write_value(REG_LINK_ENABLE, 32'hFF);

    reg_write_value(REG_ID, 32'h0);
    expect_register(REG_ID,           32'hFFFFFFFF, ID_VALUE, "ID after a write");
    reg_write_value(REG_LINK_TRAINED, 32'h0);
    expect_register(REG_LINK_TRAINED, 32'hFFFFFFFF, 32'hFF,   "LINK_TRAINED after a write");
    reg_write_value(REG_LINK_FAULT, 32'hFF);
    expect_register(REG_LINK_FAULT,   32'hFFFFFFFF, 32'h00,   "LINK_FAULT after clearing clear bits");
    reg_write_value(REG_DOMAIN_STALL, 32'hFF);
    expect_register(REG_DOMAIN_STALL, 32'hFFFFFFFF, 32'h00,   "DOMAIN_STALL after clearing clear bits");
    reg_write_value(REG_PROTOCOL_ERRORS, 32'hFFFF);
    expect_register(REG_PROTOCOL_ERRORS, 32'hFFFFFFFF, 32'h00, "PROTOCOL_ERRORS after a write");

    reg_write_value(12'h018, 32'hFFFFFFFF);
    expect_register(12'h018, 32'hFFFFFFFF, 32'h0, "undefined address 018");
    expect_register(12'h01C, 32'hFFFFFFFF, 32'h0, "undefined address 01C");
    expect_register(12'h060, 32'hFFFFFFFF, 32'h0, "undefined address 060");
    expect_register(12'h100, 32'hFFFFFFFF, 32'h0, "undefined address 100");
    expect_register(12'hFFC, 32'hFFFFFFFF, 32'h0, "undefined address FFC");
    expect_register(REG_LINK_ENABLE, 32'hFFFFFFFF, 32'hFF, "LINK_ENABLE after a write to an undefined address");

    for (int link = 0; link < LINKS; link++) begin
      expect_register(REG_LINK_STATUS + 12'(4 * link), 32'hFFFFFFFF, 32'h3, $sformatf("LINK_STATUS_%0d", link));
    end
    for (int domain = 0; domain < DOMAINS; domain++) begin
      expect_register(REG_DOMAIN_STATE + 12'(4 * domain), 32'hFFFFFFFF, 32'h0, $sformatf("DOMAIN_STATE_%0d at rest", domain));
    end

    // disabling a link in traffic stops its data and loses nothing
    traffic_mode = TRAFFIC_SPLIT;
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b1;
    wait_cycles(300);
    reg_write_value(REG_LINK_ENABLE, 32'hEF);
    wait_cycles(200);
    start = data_flits_sent[4];
    wait_cycles(800);
    if (data_flits_sent[4] != start) begin
      fail($sformatf("disabled link 4 carried %0d data flits", data_flits_sent[4] - start));
    end
    reg_write_value(REG_LINK_ENABLE, 32'hFF);
    wait_cycles(300);
    if (data_flits_sent[4] == start) begin
      fail("link 4 carried no data after it was enabled again");
    end
    drain_and_check(2000);

    // heads and stamps follow the traffic, and every window credit returns
    wait_cycles(300);
    for (int domain = 0; domain < DOMAINS; domain++) begin
      expect_register(REG_DOMAIN_STATE + 12'(4 * domain), 32'h3FFF03FF,
                      {8'h00, 8'(accepted_count[domain]), 8'h00, 8'(accepted_count[domain])},
                      $sformatf("DOMAIN_STATE_%0d after traffic", domain));
    end
    expect_clean_status();

    // A flit repeated on its link is dropped and counted. The repeat also
    // returns one link credit too many, so a core reset follows.
    traffic_mode = TRAFFIC_SINGLE;
    traffic_on = 1'b1;
    repeat_id = next_flit_id;
    single_domain[0] = 2;
    single_left[0] = 1;
    wait_cycles(400);
    if (!repeat_done) begin
      fail("the repeated flit never reached a lane");
    end
    expect_register(REG_PROTOCOL_ERRORS, 32'hFFFF, 32'h1, "PROTOCOL_ERRORS after a repeated flit");
    reg_write_value(REG_PROTOCOL_ERRORS, 32'h0);
    expect_register(REG_PROTOCOL_ERRORS, 32'hFFFF, 32'h0, "PROTOCOL_ERRORS after a write");
    drain_and_check(500);

    // A flit 32 ahead of a present head shares the head's SRAM word. It is
    // dropped and counted, and the head flit leaves intact.
    traffic_on = 1'b1;
    ready_mode = READY_HOLD_BOTH;
    single_left[0] = 8;
    wait_cycles(300);
    reg_read(REG_DOMAIN_STATE + 12'(4 * 2), data);
    if (!data[8]) begin
      fail($sformatf("DOMAIN_STATE_2 reads %08h, its head is not present with the egress port held", data));
    end
    alias_domain = 2;
    alias_seq = data[7:0] + 8'd32;
    alias_armed = 1'b1;
    wait_cycles(300);
    if (!alias_done) begin
      fail("no credit-only flit to replace by a flit 32 ahead");
    end
    $display("[%0.2f ns] sequence %0d of domain 2 sent on link %0d with head %0d present",
             $realtime, alias_seq, alias_link, data[7:0]);
    expect_register(REG_PROTOCOL_ERRORS, 32'hFFFF, 32'h1, "PROTOCOL_ERRORS after a flit 32 ahead");
    expect_register(REG_DOMAIN_STATE + 12'(4 * 2), 32'h1FF, {23'h0, 1'b1, data[7:0]},
                    "DOMAIN_STATE_2 after a flit 32 ahead");
    drain_and_check(500);
    recover_by_core_reset();
    traffic_mode = TRAFFIC_SPLIT;
    traffic_on = 1'b1;
    wait_cycles(500);
    drain_and_check(2000);
    expect_clean_status();

    // value to be kept through scan_mode
    reg_write_value(REG_LINK_ENABLE, 32'h3C);
    expect_register(REG_LINK_ENABLE, 32'hFFFFFFFF, 32'h3C, "LINK_ENABLE before scan_mode");

    // functional clocks stopped low
    core_clock_run = 1'b0;
    reg_clock_run = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      tx_clock_run[link] = 1'b0;
      tx_unframed[link] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rx_clock_run[lane] = 1'b0;
    end
    wait (!core_clk && !reg_clk);
    for (int link = 0; link < LINKS; link++) begin
      wait (!tx_clk[link]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      wait (!rx_clk[lane]);
    end
    clocks_stopped = 1'b1;

    // The mode changes while scan_clk is low, so that no root sees a short
    // pulse. The reset ports then fall, and the synchronizers must hold.
    repeat (2) @(negedge scan_clk);
    #(REG_SAMPLE_NS);
    scan_mode = 1'b1;
    $display("[%0.2f ns] functional clocks stopped, scan_mode 1", $realtime);
    @(negedge scan_clk);
    #(REG_SAMPLE_NS);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(posedge scan_clk);

    // register port and registers on scan_clk alone
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID in scan_mode");
    expect_register(REG_LINK_ENABLE, 32'hFFFFFFFF, 32'h3C, "LINK_ENABLE in scan_mode with both reset ports low");
    reg_access(1'b1, REG_LINK_ENABLE, 32'hC3, data);
    if (data != 32'h3C) begin
      fail($sformatf("a write to LINK_ENABLE in scan_mode returns %08h, not the value before it", data));
    end
    expect_register(REG_LINK_ENABLE, 32'hFFFFFFFF, 32'hC3, "LINK_ENABLE written in scan_mode");

    // every transmit root on scan_clk
    for (int link = 0; link < LINKS; link++) begin
      if (stopped_changes[link] == 0) begin
        fail($sformatf("tx_data of link %0d never changed in scan_mode with tx_clk_%0d stopped", link, link));
      end
    end
    $display("[%0.2f ns] scan_mode phase done, tx_data of link 0 changed %0d times", $realtime, stopped_changes[0]);
  endtask

  // ============================================================== sequencer

  initial begin : sequencer
    longint seed;

    // run name, core period and seed
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    seed = 64'h9E3779B97F4A7C15;
    for (int index = 0; index < test_name.len(); index++) begin
      seed = (seed ^ longint'(test_name[index])) * 64'h100000001B3;
    end
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = seed;
    if (random_state == 0) begin
      random_state = 64'h1;
    end
    if (test_name == "workload") begin
      watchdog_ns = 60000.0;
    end
    if (test_name == "tx_reset") begin
      watchdog_ns = 80000.0;
    end

    // lanes and resets
    configure_lanes(test_name == "max_skew");
    $display("run %s, core period %0.3f ns, seed %0d", test_name, core_period_ns, seed);
    config_done = 1'b1;
    if (test_name == "rx_reset") begin
      late_clock_power_on();
    end else begin
      power_on_reset();
    end

    // run
    case (test_name)
      "workload":      run_workload();
      "max_skew":      run_max_skew();
      "core_reset":    run_core_reset();
      "reg_reset":     run_reg_reset();
      "tx_reset":      run_tx_reset();
      "rx_reset":      run_rx_reset();
      "tx_reset_idle": run_tx_reset_idle();
      "crc_error":     run_crc_error();
      "backpressure":  run_backpressure();
      "single_link":   run_single_link();
      "latency":       run_latency();
      "registers":     run_registers();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

  initial begin : watchdog
    wait (config_done);
    #(watchdog_ns);
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
