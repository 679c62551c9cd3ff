// ============================================================================
// kerikeri_ilb_two_die_tb.sv
// Two bridges joined link to link
// ============================================================================

`timescale 1ns/1ps

module kerikeri_ilb_two_die_tb;

  import kerikeri_ilb_tb_pkg::*;

  // ============================================================== settings

  localparam int  DIES            = 2;
  localparam real GRID_NS         = 0.05;
  localparam real LANE_LAUNCH_NS  = 0.10;
  localparam real REG_HALF_NS     = 5.0;
  localparam real REG_SAMPLE_NS   = 1.0;
  localparam real REG_DRIVE_NS    = 2.0;
  localparam int  REG_TIMEOUT     = 40;
  localparam int  PRINTED_ERRORS  = 30;
  localparam int  MAX_ERRORS      = 2000;
  localparam int  READY_QUIET     = 16;
  localparam int  BURST_CYCLES    = 800;
  localparam int  SETTLE_CYCLES   = 200;
  localparam int  RESET_LINK      = 2;

  // window totals resent after a transmit reset that loses one
  localparam int  REFRESH_LINK    = 3;
  localparam int  REFRESH_EXTRA   = 8;
  localparam int  RESET_FIRST     = 14;
  localparam int  RESET_LAST      = 19;
  localparam int  RESET_HOLD      = 20;
  localparam int  TRAIN_CYCLES    = 4 * 64;
  localparam int  REFRESH_CYCLES  = 1024;
  localparam int  ROUND_TRIP      = 300;
  // training at both ends, one refresh interval and a window round trip
  localparam int  REFRESH_BOUND   = 2 * TRAIN_CYCLES + REFRESH_CYCLES + ROUND_TRIP;

  // flits kept in staging while their link trains
  localparam int  STAGED_LINK     = 4;
  localparam int  STAGED_DOMAIN   [2] = '{1, 5};
  localparam int  STAGED_RELEASES = 30;
  localparam int  STAGED_BURST    = 5;
  localparam int  STAGED_HOLD     = 150;

  // die B leaves reset well after die A has started training
  localparam real DIE_A_LANES_NS  = 25.0;
  localparam real DIE_A_CORE_NS   = 30.3;
  localparam real DIE_B_CORE_NS   = 700.0;
  localparam real LANE_STAGGER_NS = 9.0;

  // ============================================================== signals

  // clocks and resets, per die
  logic         core_clk   [DIES] = '{default: 1'b0};
  logic         core_rst_n [DIES] = '{default: 1'b1};
  logic         reg_clk           = 1'b0;
  logic         reg_rst_n  [DIES] = '{default: 1'b1};
  logic         scan_clk          = 1'b0;
  logic [7:0]   scan_out   [DIES];

  // fabric ports
  logic         ingress_valid [DIES][2] = '{default: '{default: 1'b0}};
  logic         ingress_ready [DIES][2];
  logic [255:0] ingress_flit  [DIES][2] = '{default: '{default: '0}};
  logic         egress_valid  [DIES][2];
  logic         egress_ready  [DIES][2] = '{default: '{default: 1'b0}};
  logic [255:0] egress_flit   [DIES][2];

  // register ports
  logic         reg_req   [DIES] = '{default: 1'b0};
  logic         reg_write [DIES] = '{default: 1'b0};
  logic [11:0]  reg_addr  [DIES] = '{default: '0};
  logic [31:0]  reg_wdata [DIES] = '{default: '0};
  logic         reg_ack   [DIES];
  logic [31:0]  reg_rdata [DIES];

  // lanes
  logic         tx_clk   [DIES][LINKS] = '{default: '{default: 1'b0}};
  logic         tx_rst_n [DIES][LINKS] = '{default: '{default: 1'b1}};
  logic         rx_clk   [DIES][LANES] = '{default: '{default: 1'b0}};
  logic         rx_rst_n [DIES][LANES] = '{default: '{default: 1'b1}};
  logic [15:0]  rx_data  [DIES][LANES] = '{default: '{default: '0}};
  logic [15:0]  tx_data  [DIES][LANES];

  // ============================================================== designs

  for (genvar die = 0; die < DIES; die++) begin : g_die
    kerikeri_ilb bridge (
      .core_clk   (core_clk[die]),
      .core_rst_n (core_rst_n[die]),
      .reg_clk    (reg_clk),
      .reg_rst_n  (reg_rst_n[die]),
      .scan_clk   (scan_clk),
      .scan_mode  (1'b0),
      .scan_en    (1'b0),
      .scan_in    (8'h00),
      .scan_out   (scan_out[die]),

      .in0_valid  (ingress_valid[die][0]),
      .in0_ready  (ingress_ready[die][0]),
      .in0_flit   (ingress_flit[die][0]),
      .in1_valid  (ingress_valid[die][1]),
      .in1_ready  (ingress_ready[die][1]),
      .in1_flit   (ingress_flit[die][1]),

      .out0_valid (egress_valid[die][0]),
      .out0_ready (egress_ready[die][0]),
      .out0_flit  (egress_flit[die][0]),
      .out1_valid (egress_valid[die][1]),
      .out1_ready (egress_ready[die][1]),
      .out1_flit  (egress_flit[die][1]),

      .reg_req    (reg_req[die]),
      .reg_write  (reg_write[die]),
      .reg_addr   (reg_addr[die]),
      .reg_wdata  (reg_wdata[die]),
      .reg_ack    (reg_ack[die]),
      .reg_rdata  (reg_rdata[die]),

      .rx_clk_0  (rx_clk[die][0]),   .rx_rst_n_0  (rx_rst_n[die][0]),   .rx_data_0  (rx_data[die][0]),   .tx_data_0  (tx_data[die][0]),
      .rx_clk_1  (rx_clk[die][1]),   .rx_rst_n_1  (rx_rst_n[die][1]),   .rx_data_1  (rx_data[die][1]),   .tx_data_1  (tx_data[die][1]),
      .rx_clk_2  (rx_clk[die][2]),   .rx_rst_n_2  (rx_rst_n[die][2]),   .rx_data_2  (rx_data[die][2]),   .tx_data_2  (tx_data[die][2]),
      .rx_clk_3  (rx_clk[die][3]),   .rx_rst_n_3  (rx_rst_n[die][3]),   .rx_data_3  (rx_data[die][3]),   .tx_data_3  (tx_data[die][3]),
      .rx_clk_4  (rx_clk[die][4]),   .rx_rst_n_4  (rx_rst_n[die][4]),   .rx_data_4  (rx_data[die][4]),   .tx_data_4  (tx_data[die][4]),
      .rx_clk_5  (rx_clk[die][5]),   .rx_rst_n_5  (rx_rst_n[die][5]),   .rx_data_5  (rx_data[die][5]),   .tx_data_5  (tx_data[die][5]),
      .rx_clk_6  (rx_clk[die][6]),   .rx_rst_n_6  (rx_rst_n[die][6]),   .rx_data_6  (rx_data[die][6]),   .tx_data_6  (tx_data[die][6]),
      .rx_clk_7  (rx_clk[die][7]),   .rx_rst_n_7  (rx_rst_n[die][7]),   .rx_data_7  (rx_data[die][7]),   .tx_data_7  (tx_data[die][7]),
      .rx_clk_8  (rx_clk[die][8]),   .rx_rst_n_8  (rx_rst_n[die][8]),   .rx_data_8  (rx_data[die][8]),   .tx_data_8  (tx_data[die][8]),
      .rx_clk_9  (rx_clk[die][9]),   .rx_rst_n_9  (rx_rst_n[die][9]),   .rx_data_9  (rx_data[die][9]),   .tx_data_9  (tx_data[die][9]),
      .rx_clk_10 (rx_clk[die][10]),  .rx_rst_n_10 (rx_rst_n[die][10]),  .rx_data_10 (rx_data[die][10]),  .tx_data_10 (tx_data[die][10]),
      .rx_clk_11 (rx_clk[die][11]),  .rx_rst_n_11 (rx_rst_n[die][11]),  .rx_data_11 (rx_data[die][11]),  .tx_data_11 (tx_data[die][11]),
      .rx_clk_12 (rx_clk[die][12]),  .rx_rst_n_12 (rx_rst_n[die][12]),  .rx_data_12 (rx_data[die][12]),  .tx_data_12 (tx_data[die][12]),
      .rx_clk_13 (rx_clk[die][13]),  .rx_rst_n_13 (rx_rst_n[die][13]),  .rx_data_13 (rx_data[die][13]),  .tx_data_13 (tx_data[die][13]),
      .rx_clk_14 (rx_clk[die][14]),  .rx_rst_n_14 (rx_rst_n[die][14]),  .rx_data_14 (rx_data[die][14]),  .tx_data_14 (tx_data[die][14]),
      .rx_clk_15 (rx_clk[die][15]),  .rx_rst_n_15 (rx_rst_n[die][15]),  .rx_data_15 (rx_data[die][15]),  .tx_data_15 (tx_data[die][15]),
      .rx_clk_16 (rx_clk[die][16]),  .rx_rst_n_16 (rx_rst_n[die][16]),  .rx_data_16 (rx_data[die][16]),  .tx_data_16 (tx_data[die][16]),
      .rx_clk_17 (rx_clk[die][17]),  .rx_rst_n_17 (rx_rst_n[die][17]),  .rx_data_17 (rx_data[die][17]),  .tx_data_17 (tx_data[die][17]),
      .rx_clk_18 (rx_clk[die][18]),  .rx_rst_n_18 (rx_rst_n[die][18]),  .rx_data_18 (rx_data[die][18]),  .tx_data_18 (tx_data[die][18]),
      .rx_clk_19 (rx_clk[die][19]),  .rx_rst_n_19 (rx_rst_n[die][19]),  .rx_data_19 (rx_data[die][19]),  .tx_data_19 (tx_data[die][19]),
      .rx_clk_20 (rx_clk[die][20]),  .rx_rst_n_20 (rx_rst_n[die][20]),  .rx_data_20 (rx_data[die][20]),  .tx_data_20 (tx_data[die][20]),
      .rx_clk_21 (rx_clk[die][21]),  .rx_rst_n_21 (rx_rst_n[die][21]),  .rx_data_21 (rx_data[die][21]),  .tx_data_21 (tx_data[die][21]),
      .rx_clk_22 (rx_clk[die][22]),  .rx_rst_n_22 (rx_rst_n[die][22]),  .rx_data_22 (rx_data[die][22]),  .tx_data_22 (tx_data[die][22]),
      .rx_clk_23 (rx_clk[die][23]),  .rx_rst_n_23 (rx_rst_n[die][23]),  .rx_data_23 (rx_data[die][23]),  .tx_data_23 (tx_data[die][23]),
      .rx_clk_24 (rx_clk[die][24]),  .rx_rst_n_24 (rx_rst_n[die][24]),  .rx_data_24 (rx_data[die][24]),  .tx_data_24 (tx_data[die][24]),
      .rx_clk_25 (rx_clk[die][25]),  .rx_rst_n_25 (rx_rst_n[die][25]),  .rx_data_25 (rx_data[die][25]),  .tx_data_25 (tx_data[die][25]),
      .rx_clk_26 (rx_clk[die][26]),  .rx_rst_n_26 (rx_rst_n[die][26]),  .rx_data_26 (rx_data[die][26]),  .tx_data_26 (tx_data[die][26]),
      .rx_clk_27 (rx_clk[die][27]),  .rx_rst_n_27 (rx_rst_n[die][27]),  .rx_data_27 (rx_data[die][27]),  .tx_data_27 (tx_data[die][27]),
      .rx_clk_28 (rx_clk[die][28]),  .rx_rst_n_28 (rx_rst_n[die][28]),  .rx_data_28 (rx_data[die][28]),  .tx_data_28 (tx_data[die][28]),
      .rx_clk_29 (rx_clk[die][29]),  .rx_rst_n_29 (rx_rst_n[die][29]),  .rx_data_29 (rx_data[die][29]),  .tx_data_29 (tx_data[die][29]),
      .rx_clk_30 (rx_clk[die][30]),  .rx_rst_n_30 (rx_rst_n[die][30]),  .rx_data_30 (rx_data[die][30]),  .tx_data_30 (tx_data[die][30]),
      .rx_clk_31 (rx_clk[die][31]),  .rx_rst_n_31 (rx_rst_n[die][31]),  .rx_data_31 (rx_data[die][31]),  .tx_data_31 (tx_data[die][31]),

      .tx_clk_0  (tx_clk[die][0]),   .tx_rst_n_0  (tx_rst_n[die][0]),
      .tx_clk_1  (tx_clk[die][1]),   .tx_rst_n_1  (tx_rst_n[die][1]),
      .tx_clk_2  (tx_clk[die][2]),   .tx_rst_n_2  (tx_rst_n[die][2]),
      .tx_clk_3  (tx_clk[die][3]),   .tx_rst_n_3  (tx_rst_n[die][3]),
      .tx_clk_4  (tx_clk[die][4]),   .tx_rst_n_4  (tx_rst_n[die][4]),
      .tx_clk_5  (tx_clk[die][5]),   .tx_rst_n_5  (tx_rst_n[die][5]),
      .tx_clk_6  (tx_clk[die][6]),   .tx_rst_n_6  (tx_rst_n[die][6]),
      .tx_clk_7  (tx_clk[die][7]),   .tx_rst_n_7  (tx_rst_n[die][7])
    );
  end

  // ============================================================== run state

  string       test_name      = "two_die";
  bit          config_done    = 1'b0;
  int          error_count    = 0;
  logic [63:0] random_state   = 64'h0;
  real         core_period_ns = 1.0;
  real         watchdog_ns    = 30000.0;
  longint      cycle          [DIES] = '{default: 0};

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

  function automatic string die_name(input int die);
    return (die == 0) ? "A" : "B";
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
  // Both core clocks come from one reference, each die at its own phase.

  int die_phase [DIES] = '{default: 0};

  for (genvar die = 0; die < DIES; die++) begin : g_core_clock
    initial begin : core_clock
      wait (config_done);
      #(GRID_NS * die_phase[die]);
      forever begin
        #(core_period_ns / 2.0);
        core_clk[die] = ~core_clk[die];
      end
    end
  end

  initial begin : register_clock
    #0.25;
    forever begin
      #(REG_HALF_NS);
      reg_clk = ~reg_clk;
    end
  end

  initial begin : scan_clock
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // ============================================================== lane model
  // Lane K of one die's transmitter feeds lane K of the other die's
  // receiver. Each lane is a word queue prefilled with the PHY latency plus
  // the lane's skew, run on free copies of the clocks so that a port clock
  // stopped in reset loses no word.

  typedef struct packed {
    logic [15:0] data;
  } lane_word_t;

  lane_word_t lane_queue [DIES][LANES][$];

  int  lane_skew    [DIES][LANES] = '{default: '{default: 0}};
  int  phase_low    [DIES][LANES] = '{default: '{default: 0}};
  int  phase_high   [DIES][LANES] = '{default: '{default: 19}};
  int  phase_now    [DIES][LANES] = '{default: '{default: 0}};
  bit  rx_clock_run [DIES][LANES] = '{default: '{default: 1'b1}};
  int  tx_phase     [DIES][LINKS] = '{default: '{default: 0}};
  bit  tx_clock_run [DIES][LINKS] = '{default: '{default: 1'b1}};

  // phase wander in steps of GRID_NS, within each lane's band
  function automatic int drift_step(input int die, input int lane);
    int step;
    step = 0;
    if (random_below(24) == 0) begin
      step = (random_below(2) == 0) ? 1 : -1;
      if (phase_now[die][lane] + step > phase_high[die][lane] || phase_now[die][lane] + step < phase_low[die][lane]) begin
        step = -step;
      end
      phase_now[die][lane] = phase_now[die][lane] + step;
    end
    return step;
  endfunction

  function automatic logic [15:0] pop_lane(input int die, input int lane);
    lane_word_t word;
    if (lane_queue[die][lane].size() == 0) begin
      fail($sformatf("lane model of die %s lane %0d ran dry", die_name(die), lane));
      return 16'h0000;
    end
    word = lane_queue[die][lane].pop_front();
    return word.data;
  endfunction

  for (genvar die = 0; die < DIES; die++) begin : g_receive
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      initial begin : receive_clock
        logic [15:0] word;
        wait (config_done);
        #(GRID_NS * (phase_now[die][lane] + 1));
        forever begin
          if (rx_clock_run[die][lane]) begin
            rx_clk[die][lane] = 1'b1;
          end
          word = pop_lane(die, lane);
          #(LANE_LAUNCH_NS);
          rx_data[die][lane] = word;
          #(0.5 - LANE_LAUNCH_NS);
          rx_clk[die][lane] = 1'b0;
          #(0.5 + GRID_NS * drift_step(die, lane));
        end
      end
    end
  end

  // ============================================================== transmit monitor

  logic [255:0] frame_flit      [DIES][LINKS];
  bit           training_seen   [DIES][LINKS] = '{default: '{default: 1'b0}};
  int           frame_word      [DIES][LINKS] = '{default: '{default: 0}};
  bit           frame_locked    [DIES][LINKS] = '{default: '{default: 1'b0}};
  longint       data_flits_sent [DIES][LINKS] = '{default: '{default: 0}};
  int           far_release_edges [DIES] = '{default: 0};

  // Data leaves a die only when both receivers of the link are trained,
  // which the far die cannot be while its core is in reset.
  function automatic void check_transmitted(input int die, input int link, input logic [255:0] flit);
    bit training;
    training = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (flit[16*n+3 +: 13] != TRAIN_MARK || flit[16*n +: 3] != flit[2:0]) begin
        training = 1'b0;
      end
    end
    if (training) begin
      training_seen[die][link] = 1'b1;
      return;
    end
    if (crc16(flit[239:0]) != flit[255:240]) begin
      fail($sformatf("die %s link %0d transmitted a flit with a bad CRC (header %08h)", die_name(die), link, flit[31:0]));
      return;
    end
    if (flit[4:3] == TYPE_DATA) begin
      data_flits_sent[die][link] = data_flits_sent[die][link] + 1;
      if (far_release_edges[die] < READY_QUIET) begin
        fail($sformatf("die %s link %0d sent data flit %0d to a die that is in reset or has just left it",
                       die_name(die), link, flit[63:32]));
      end
    end else if (flit[4:3] != TYPE_CREDIT) begin
      fail($sformatf("die %s link %0d transmitted flit type %0d", die_name(die), link, flit[4:3]));
    end
  endfunction

  function automatic void sample_link(input int die, input int link);
    logic [15:0] words [4];
    bit          mark;
    for (int n = 0; n < 4; n++) begin
      words[n] = tx_data[die][4*link+n];
      lane_queue[1-die][4*link+n].push_back('{data: words[n]});
    end

    if (!tx_rst_n[die][link] || !core_rst_n[die]) begin
      frame_locked[die][link] = 1'b0;
      return;
    end

    mark = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (words[n][15:3] != TRAIN_MARK || words[n][2:0] != words[0][2:0]) begin
        mark = 1'b0;
      end
    end
    if (mark) begin
      if (frame_locked[die][link] && frame_word[die][link] != 0) begin
        fail($sformatf("die %s link %0d moved its flit boundary without a reset", die_name(die), link));
      end
      frame_locked[die][link] = 1'b1;
      frame_word[die][link] = 0;
    end
    if (!frame_locked[die][link]) begin
      return;
    end

    for (int n = 0; n < 4; n++) begin
      frame_flit[die][link][64*frame_word[die][link] + 16*n +: 16] = words[n];
    end
    frame_word[die][link] = frame_word[die][link] + 1;
    if (frame_word[die][link] == 4) begin
      frame_word[die][link] = 0;
      check_transmitted(die, link, frame_flit[die][link]);
    end
  endfunction

  // tx_data sampled in mid-cycle of the free clock
  for (genvar die = 0; die < DIES; die++) begin : g_transmit
    for (genvar link = 0; link < LINKS; link++) begin : g_link
      initial begin : transmit_clock
        wait (config_done);
        #(GRID_NS * (tx_phase[die][link] + 1));
        forever begin
          if (tx_clock_run[die][link]) begin
            tx_clk[die][link] = 1'b1;
          end
          #0.5;
          tx_clk[die][link] = 1'b0;
          sample_link(die, link);
          #0.5;
        end
      end
    end
  end

  // ============================================================== scoreboard
  // Flits accepted at one die's ingress wait for the other die's egress.

  typedef struct packed {
    logic [207:0] payload;
    logic [63:0]  position;
  } waiting_flit_t;

  waiting_flit_t expected       [DIES][DOMAINS][$];
  longint        accepted_count [DIES][DOMAINS] = '{default: '{default: 0}};
  longint        delivered_total [DIES] = '{default: 0};
  longint        delivered_count [DIES][DOMAINS] = '{default: '{default: 0}};
  int            release_edges  [DIES] = '{default: 0};
  bit            egress_held    [DIES][2] = '{default: '{default: 1'b0}};
  logic [255:0]  egress_held_flit [DIES][2];

  function automatic void record_ingress(input int die, input logic [255:0] flit);
    int domain;
    domain = int'(flit[2:0]);
    expected[1-die][domain].push_back('{payload: flit[239:32], position: accepted_count[die][domain]});
    accepted_count[die][domain] = accepted_count[die][domain] + 1;
  endfunction

  function automatic void check_egress(input int die, input int port, input logic [255:0] flit);
    int domain;
    int found;
    domain = int'(flit[2:0]);
    delivered_total[die] = delivered_total[die] + 1;
    delivered_count[die][domain] = delivered_count[die][domain] + 1;
    if (domain / 4 != port) begin
      fail($sformatf("die %s egress port %0d delivered domain %0d", die_name(die), port, domain));
    end
    if (flit[4:3] != TYPE_DATA) begin
      fail($sformatf("die %s egress port %0d delivered flit type %0d", die_name(die), port, flit[4:3]));
    end
    if (crc16(flit[239:0]) != flit[255:240]) begin
      fail($sformatf("die %s egress port %0d flit %0d has a bad CRC", die_name(die), port, flit[63:32]));
    end

    found = -1;
    for (int index = 0; index < expected[die][domain].size(); index++) begin
      if (expected[die][domain][index].payload == flit[239:32]) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("die %s delivered flit %0d of domain %0d that die %s never accepted or already delivered",
                     die_name(die), flit[63:32], domain, die_name(1 - die)));
      return;
    end
    if (found > 0) begin
      fail($sformatf("die %s delivered flit %0d of domain %0d (position %0d) ahead of position %0d",
                     die_name(die), flit[63:32], domain, expected[die][domain][found].position,
                     expected[die][domain][0].position));
    end
    if (flit[12:5] != expected[die][domain][found].position[7:0]) begin
      fail($sformatf("die %s flit %0d of domain %0d carries sequence %0d, its position is %0d",
                     die_name(die), flit[63:32], domain, flit[12:5], expected[die][domain][found].position));
    end
    expected[die][domain].delete(found);
  endfunction

  function automatic int waiting_total(input int die);
    int total;
    total = 0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      total = total + expected[die][domain].size();
    end
    return total;
  endfunction

  // egress before ingress, port 0 before port 1
  for (genvar die = 0; die < DIES; die++) begin : g_monitor
    always @(posedge core_clk[die]) begin : core_monitor
      cycle[die] = cycle[die] + 1;
      if (!core_rst_n[1-die]) begin
        far_release_edges[die] = 0;
      end else if (far_release_edges[die] < 1000000) begin
        far_release_edges[die] = far_release_edges[die] + 1;
      end

      if (!core_rst_n[die]) begin
        release_edges[die] = 0;
      end else begin
        if (release_edges[die] < 1000000) begin
          release_edges[die] = release_edges[die] + 1;
        end
        // no link can train while the far die is in reset
        for (int port = 0; port < 2; port++) begin
          if (ingress_ready[die][port] && (release_edges[die] <= READY_QUIET || far_release_edges[die] <= READY_QUIET)) begin
            fail($sformatf("die %s ingress port %0d ready before any link could train", die_name(die), port));
          end
        end

        for (int port = 0; port < 2; port++) begin
          if (egress_held[die][port] && (!egress_valid[die][port] || egress_flit[die][port] != egress_held_flit[die][port])) begin
            fail($sformatf("die %s egress port %0d withdrew or changed a flit before it was taken", die_name(die), port));
          end
          if (egress_valid[die][port] && egress_ready[die][port]) begin
            check_egress(die, port, egress_flit[die][port]);
          end
          egress_held[die][port] = egress_valid[die][port] && !egress_ready[die][port];
          egress_held_flit[die][port] = egress_flit[die][port];
        end

        for (int port = 0; port < 2; port++) begin
          if (ingress_valid[die][port] && ingress_ready[die][port]) begin
            record_ingress(die, ingress_flit[die][port]);
          end
        end
      end
      if (error_count > MAX_ERRORS) begin
        finish_run();
      end
    end
  end

  // ============================================================== fabric drivers
  // Inputs are computed on each die's clock edge and applied a tenth of a
  // period later, to avoid a race with the design's own edge.

  bit           traffic_on   [DIES] = '{default: 1'b0};
  bit           ready_random [DIES] = '{default: 1'b0};
  bit           egress_hold    [DIES][2] = '{default: '{default: 1'b0}};
  int           traffic_domain [DIES][2] = '{default: '{default: -1}};
  int           traffic_left   [DIES]    = '{default: -1};
  longint       next_flit_id = 1;
  int           rotation     [DIES][2] = '{default: '{default: 0}};
  logic         next_valid   [DIES][2] = '{default: '{default: 1'b0}};
  logic [255:0] next_flit    [DIES][2] = '{default: '{default: '0}};
  logic         next_ready   [DIES][2] = '{default: '{default: 1'b0}};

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

  for (genvar die = 0; die < DIES; die++) begin : g_fabric
    always @(posedge core_clk[die]) begin : fabric_driver
      int domain;
      for (int port = 0; port < 2; port++) begin
        next_valid[die][port] = ingress_valid[die][port];
        next_flit[die][port] = ingress_flit[die][port];
        if (!ingress_valid[die][port] || ingress_ready[die][port]) begin
          next_valid[die][port] = 1'b0;
          // one domain or the port's rotation, for a count or unlimited
          if (traffic_on[die] && traffic_left[die] != 0) begin
            if (traffic_domain[die][port] >= 0) begin
              domain = traffic_domain[die][port];
            end else begin
              domain = 4 * port + rotation[die][port];
              rotation[die][port] = (rotation[die][port] + 1) % 4;
            end
            if (traffic_left[die] > 0) begin
              traffic_left[die] = traffic_left[die] - 1;
            end
            next_valid[die][port] = 1'b1;
            next_flit[die][port] = make_flit(domain);
          end
        end
        next_ready[die][port] = ready_random[die] ? (random_below(8) != 0) : 1'b1;
        if (egress_hold[die][port]) begin
          next_ready[die][port] = 1'b0;
        end
      end
    end

    initial begin : fabric_apply
      forever begin
        @(posedge core_clk[die]);
        #(core_period_ns * 0.1);
        for (int port = 0; port < 2; port++) begin
          ingress_valid[die][port] = next_valid[die][port];
          ingress_flit[die][port] = next_flit[die][port];
          egress_ready[die][port] = next_ready[die][port];
        end
      end
    end
  end

  // ============================================================== register ports

  task automatic reg_access(input int die, input bit write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_write[die] = write;
    reg_addr[die] = address;
    reg_wdata[die] = data;
    reg_req[die] = 1'b1;

    waited = 0;
    do begin
      @(posedge reg_clk);
      #(REG_SAMPLE_NS);
      waited = waited + 1;
    end while (!reg_ack[die] && waited < REG_TIMEOUT);
    if (!reg_ack[die]) begin
      fail($sformatf("no reg_ack from die %s for the access to %03h", die_name(die), address));
    end
    read_data = reg_rdata[die];

    #(REG_DRIVE_NS - REG_SAMPLE_NS);
    reg_req[die] = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #(REG_SAMPLE_NS);
      waited = waited + 1;
    end while (reg_ack[die] && waited < REG_TIMEOUT);
    if (reg_ack[die]) begin
      fail($sformatf("reg_ack of die %s stays high after the access to %03h", die_name(die), address));
    end
  endtask

  task automatic reg_read(input int die, input logic [11:0] address, output logic [31:0] data);
    reg_access(die, 1'b0, address, '0, data);
  endtask

  task automatic reg_write_value(input int die, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(die, 1'b1, address, data, ignored);
  endtask

  // The reset falls a set number of core edges after the reg_clk edge that
  // first samples the request.
  task automatic write_with_transmit_reset(input int die, input logic [11:0] address, input logic [31:0] data,
                                           input int link, input int edges);
    fork
      reg_write_value(die, address, data);
      begin
        wait (reg_req[die]);
        @(posedge reg_clk);
        repeat (edges) @(posedge core_clk[die]);
        #(core_period_ns * 0.3);
        tx_rst_n[die][link] = 1'b0;
        repeat (RESET_HOLD) @(posedge core_clk[die]);
        #(core_period_ns * 0.3);
        tx_rst_n[die][link] = 1'b1;
      end
    join
  endtask

  task automatic expect_register(input int die, input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(die, address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("die %s %s reads %08h, expected %08h under mask %08h", die_name(die), name, data, value, mask));
    end
  endtask

  // ============================================================== run steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk[0]);
  endtask

  task automatic wait_trained(input int timeout_cycles);
    logic [31:0] data [DIES];
    longint      start;
    start = cycle[0];
    data = '{default: '0};
    while ((data[0][7:0] != 8'hFF || data[1][7:0] != 8'hFF) && cycle[0] - start < longint'(timeout_cycles)) begin
      wait_cycles(100);
      for (int die = 0; die < DIES; die++) begin
        reg_read(die, REG_LINK_TRAINED, data[die]);
      end
    end
    for (int die = 0; die < DIES; die++) begin
      if (data[die][7:0] != 8'hFF) begin
        fail($sformatf("die %s LINK_TRAINED reads %02h after %0d cycles", die_name(die), data[die][7:0], timeout_cycles));
      end
    end
    $display("[%0.2f ns] every link trained at both ends", $realtime);
  endtask

  task automatic wait_delivered(input int die, input int domain, input longint count, input int timeout_cycles);
    int waited;
    waited = 0;
    while (delivered_count[die][domain] < count && waited < timeout_cycles) begin
      wait_cycles(1);
      waited = waited + 1;
    end
  endtask

  task automatic drain_and_check(input int timeout_cycles);
    int waited;
    traffic_on = '{default: 1'b0};
    ready_random = '{default: 1'b0};
    egress_hold = '{default: '{default: 1'b0}};
    waited = 0;
    while (waiting_total(0) + waiting_total(1) != 0 && waited < timeout_cycles) begin
      wait_cycles(10);
      waited = waited + 10;
    end
    for (int die = 0; die < DIES; die++) begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (expected[die][domain].size() != 0) begin
          fail($sformatf("domain %0d: %0d of %0d flits accepted at die %s never reached die %s",
                         domain, expected[die][domain].size(), accepted_count[1-die][domain],
                         die_name(1 - die), die_name(die)));
        end
      end
    end
    $display("[%0.2f ns] drained, %0d flits delivered at die A and %0d at die B", $realtime,
             delivered_total[0], delivered_total[1]);
  endtask

  // Lane K of die B is lane K of die A's link seen from the other end. One
  // lane of every link and direction runs at no skew and early phase,
  // another at the largest skew and late phase.
  task automatic configure_lanes();
    int first;
    int last;
    die_phase[1] = random_below(20);
    for (int die = 0; die < DIES; die++) begin
      for (int link = 0; link < LINKS; link++) begin
        tx_phase[die][link] = random_below(20);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_skew[die][lane] = random_below(DESKEW_DEPTH);
        phase_now[die][lane] = 8 + random_below(4);
        phase_low[die][lane] = phase_now[die][lane] - 8;
        phase_high[die][lane] = phase_now[die][lane] + 8;
      end
      for (int link = 0; link < LINKS; link++) begin
        first = random_below(4);
        last = (first + 1 + random_below(3)) % 4;
        lane_skew[die][4*link+first] = 0;
        phase_low[die][4*link+first] = 0;
        phase_high[die][4*link+first] = 8;
        phase_now[die][4*link+first] = random_below(9);
        lane_skew[die][4*link+last] = DESKEW_DEPTH - 1;
        phase_low[die][4*link+last] = 11;
        phase_high[die][4*link+last] = 19;
        phase_now[die][4*link+last] = 11 + random_below(9);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_queue[die][lane].delete();
        for (int word = 0; word < PHY_LATENCY + lane_skew[die][lane]; word++) begin
          lane_queue[die][lane].push_back('{data: 16'h0000});
        end
      end
      for (int link = 0; link < LINKS; link++) begin
        $display("die %s receives link %0d with skew %0d %0d %0d %0d words", die_name(die), link,
                 lane_skew[die][4*link], lane_skew[die][4*link+1], lane_skew[die][4*link+2], lane_skew[die][4*link+3]);
      end
    end
  endtask

  // Die A leaves reset first and trains against a die that sends only the
  // fill word. Die B's transmit and lane resets end one by one after its
  // core reset.
  task automatic power_on_reset();
    #0.1;
    for (int die = 0; die < DIES; die++) begin
      core_rst_n[die] = 1'b0;
      reg_rst_n[die] = 1'b0;
      tx_rst_n[die] = '{default: 1'b0};
      rx_rst_n[die] = '{default: 1'b0};
    end
    #(DIE_A_LANES_NS - 0.1);
    tx_rst_n[0] = '{default: 1'b1};
    rx_rst_n[0] = '{default: 1'b1};
    reg_rst_n = '{default: 1'b1};
    #(DIE_A_CORE_NS - DIE_A_LANES_NS);
    core_rst_n[0] = 1'b1;

    #(DIE_B_CORE_NS - DIE_A_CORE_NS);
    core_rst_n[1] = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      #(LANE_STAGGER_NS);
      tx_rst_n[1][link] = 1'b1;
      for (int n = 0; n < 4; n++) begin
        #(LANE_STAGGER_NS / 4.0);
        rx_rst_n[1][4*link+n] = 1'b1;
      end
    end
  endtask

  // One link's transmit and lane resets on both dies at once, with its
  // clocks stopped inside the reset. Both receivers read untrained while
  // the resets are held.
  task automatic reset_link_both_dies(input int link);
    logic [31:0] trained [DIES];
    for (int die = 0; die < DIES; die++) begin
      tx_rst_n[die][link] = 1'b0;
      for (int n = 0; n < 4; n++) begin
        rx_rst_n[die][4*link+n] = 1'b0;
      end
    end
    #3.1;
    for (int die = 0; die < DIES; die++) begin
      tx_clock_run[die][link] = 1'b0;
      for (int n = 0; n < 4; n++) begin
        rx_clock_run[die][4*link+n] = 1'b0;
      end
    end
    fork
      reg_read(0, REG_LINK_TRAINED, trained[0]);
      reg_read(1, REG_LINK_TRAINED, trained[1]);
    join
    for (int die = 0; die < DIES; die++) begin
      if (trained[die][link]) begin
        fail($sformatf("die %s LINK_TRAINED reads %02h with the lanes of link %0d in reset",
                       die_name(die), trained[die][7:0], link));
      end
    end
    for (int die = 0; die < DIES; die++) begin
      tx_rst_n[die][link] = 1'b1;
      for (int n = 0; n < 4; n++) begin
        rx_rst_n[die][4*link+n] = 1'b1;
      end
    end
    #20.0;
    for (int die = 0; die < DIES; die++) begin
      tx_clock_run[die][link] = 1'b1;
      for (int n = 0; n < 4; n++) begin
        rx_clock_run[die][4*link+n] = 1'b1;
      end
    end
  endtask

  // Every domain's window credits are back, and each die's heads have
  // reached what the other die stamped.
  task automatic expect_domains_settled(input int die);
    logic [31:0] state;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      reg_read(die, REG_DOMAIN_STATE + 12'(4 * domain), state);
      if (state[29:24] != 6'd0 || state[23:16] != 8'(accepted_count[die][domain])
          || state[7:0] != 8'(accepted_count[1-die][domain]) || state[8]) begin
        fail($sformatf("die %s DOMAIN_STATE_%0d reads %08h, expected next sequence %0d, head %0d, none outstanding",
                       die_name(die), domain, state, 8'(accepted_count[die][domain]),
                       8'(accepted_count[1-die][domain])));
      end
    end
  endtask

  task automatic expect_links_trained(input int die);
    for (int link = 0; link < LINKS; link++) begin
      expect_register(die, REG_LINK_STATUS + 12'(4 * link), 32'h7, 32'h3,
                      $sformatf("LINK_STATUS_%0d after training", link));
    end
  endtask

  task automatic expect_final_status(input int die, input logic [7:0] fault, input logic [7:0] fault_mask = 8'hFF);
    expect_register(die, REG_LINK_TRAINED,    32'hFF,              32'hFF,         "LINK_TRAINED at the end");
    expect_register(die, REG_LINK_FAULT,      {24'h0, fault_mask}, {24'h0, fault}, "LINK_FAULT at the end");
    expect_register(die, REG_DOMAIN_STALL,    32'hFF,              32'h0,          "DOMAIN_STALL at the end");
    expect_register(die, REG_PROTOCOL_ERRORS, 32'hFFFF,            32'h0,          "PROTOCOL_ERRORS at the end");
    expect_domains_settled(die);
  endtask

  // ============================================================== run

  task automatic run_two_die();
    longint start [DIES];

    // traffic offered on both dies from the start
    traffic_on = '{default: 1'b1};
    wait (!core_rst_n[1]);
    wait (core_rst_n[1]);
    wait_trained(4000);
    fork
      expect_links_trained(0);
      expect_links_trained(1);
    join

    // first burst, both directions, the egress ports stalling at random
    wait_cycles(BURST_CYCLES / 2);
    ready_random = '{default: 1'b1};
    wait_cycles(BURST_CYCLES / 2);
    drain_and_check(3000);
    wait_cycles(SETTLE_CYCLES);
    fork
      expect_domains_settled(0);
      expect_domains_settled(1);
    join

    // The lanes of one link reset on both dies between bursts. The lane
    // resets find trained receivers, which sets the fault bit, but nothing
    // is in flight, so nothing is lost.
    reset_link_both_dies(RESET_LINK);
    wait_trained(4000);
    for (int die = 0; die < DIES; die++) begin
      expect_register(die, REG_LINK_FAULT, 32'hFF, 32'h1 << RESET_LINK, "LINK_FAULT after the lane reset");
      expect_register(die, REG_DOMAIN_STALL, 32'hFF, 32'h0, "DOMAIN_STALL after the lane reset");
      start[die] = data_flits_sent[die][RESET_LINK];
    end

    // second burst, which must use the link again in both directions
    traffic_on = '{default: 1'b1};
    wait_cycles(BURST_CYCLES);
    for (int die = 0; die < DIES; die++) begin
      if (data_flits_sent[die][RESET_LINK] == start[die]) begin
        fail($sformatf("die %s sent no data on link %0d after its lanes were reset", die_name(die), RESET_LINK));
      end
      $display("die %s sent %0d data flits on link %0d after the reset", die_name(die),
               data_flits_sent[die][RESET_LINK] - start[die], RESET_LINK);
    end
    drain_and_check(3000);
    wait_cycles(SETTLE_CYCLES);

    fork
      expect_final_status(0, 8'h1 << RESET_LINK);
      expect_final_status(1, 8'h1 << RESET_LINK);
    join
  endtask

  // This die sends nothing and has every link disabled, so the total that
  // frees the far die's full window waits here. Enabling one link sends it
  // in a credit-only flit, which a transmit reset of that link then loses.
  // The far die must learn the total again from the periodic resend. Each
  // trial moves the reset one core cycle against the write, on a domain of
  // its own.
  task automatic run_window_refresh();
    int     domain;
    longint start;
    longint reset_end;
    wait (!core_rst_n[1]);
    wait (core_rst_n[1]);
    wait_trained(4000);
    reg_write_value(0, REG_LINK_ENABLE, 32'h00);

    for (int edges = RESET_FIRST; edges <= RESET_LAST; edges++) begin
      domain = edges - RESET_FIRST;
      start = delivered_count[0][domain];
      traffic_domain[1] = '{default: domain};
      traffic_left[1] = WINDOW + REFRESH_EXTRA;
      traffic_on[1] = 1'b1;
      wait_delivered(0, domain, start + WINDOW, 1000);
      wait_cycles(100);
      expect_register(1, REG_DOMAIN_STATE + 12'(4 * domain), 32'h3F000000, 32'(WINDOW) << 24,
                      $sformatf("DOMAIN_STATE_%0d with the window full", domain));
      if (delivered_count[0][domain] != start + WINDOW) begin
        fail($sformatf("domain %0d delivered %0d flits at die A, expected a full window of %0d",
                       domain, delivered_count[0][domain] - start, WINDOW));
      end

      write_with_transmit_reset(0, REG_LINK_ENABLE, 32'h1 << REFRESH_LINK, REFRESH_LINK, edges);
      reset_end = cycle[0];
      wait_delivered(0, domain, start + WINDOW + REFRESH_EXTRA, REFRESH_BOUND);
      if (delivered_count[0][domain] != start + WINDOW + REFRESH_EXTRA) begin
        fail($sformatf("domain %0d: %0d of %0d flits at die A %0d cycles after a transmit reset of link %0d, %0d core edges after the write",
                       domain, delivered_count[0][domain] - start, WINDOW + REFRESH_EXTRA, REFRESH_BOUND,
                       REFRESH_LINK, edges));
        return;
      end
      $display("[%0.2f ns] reset %0d core edges after the write: domain %0d free again %0d cycles after the reset ended",
               $realtime, edges, domain, cycle[0] - reset_end);
      traffic_on[1] = 1'b0;
      wait_cycles(200);
      expect_register(1, REG_DOMAIN_STATE + 12'(4 * domain), 32'h3F000000, 32'h0,
                      $sformatf("DOMAIN_STATE_%0d after the window was returned", domain));
      reg_write_value(0, REG_LINK_ENABLE, 32'h00);
    end

    // A cut credit-only flit that carries a total may set the far fault bit.
    traffic_domain[1] = '{default: -1};
    traffic_left[1] = -1;
    reg_write_value(0, REG_LINK_ENABLE, 32'hFF);
    drain_and_check(3000);
    wait_cycles(SETTLE_CYCLES);
    fork
      expect_final_status(0, 8'h00, 8'h00);
      expect_final_status(1, 8'h00, 8'h00);
    join
  endtask

  // Die A saturates every link, and die B sends one domain on each
  // ingress port, on every link but one. Die B's transmitter of that link
  // is held in reset, so die A's receiver realigns and die A's transmitter
  // trains with flits in staging. Die A's egress ports are held until both
  // windows are full and released just after the reset, so the kept flits
  // are picked while both totals change in every cycle and carry one of
  // them. Each domain then releases 30 more flits and the egress ports stop
  // again until die B fills the windows. A kept total is then 35 to 57
  // behind die B's stored one, which reads as 7 to 29 ahead, and must not
  // be taken.
  task automatic run_staged_total();
    int          waited;
    longint      start  [2];
    logic [31:0] state;
    traffic_domain[1] = STAGED_DOMAIN;
    traffic_on = '{default: 1'b1};
    wait (!core_rst_n[1]);
    wait (core_rst_n[1]);
    wait_trained(4000);
    reg_write_value(1, REG_LINK_ENABLE, 32'hFF & ~(32'h1 << STAGED_LINK));
    egress_hold[0] = '{default: 1'b1};
    wait_cycles(300);

    // die A's transmitter trains, with releases in every cycle
    training_seen[0][STAGED_LINK] = 1'b0;
    tx_rst_n[1][STAGED_LINK] = 1'b0;
    wait_cycles(STAGED_BURST);
    egress_hold[0] = '{default: 1'b0};
    waited = 0;
    while (!training_seen[0][STAGED_LINK] && waited < 300) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    if (!training_seen[0][STAGED_LINK]) begin
      fail($sformatf("die A link %0d never trained while die B's transmitter was in reset", STAGED_LINK));
    end

    // releases behind the kept totals
    for (int port = 0; port < 2; port++) begin
      start[port] = delivered_count[0][STAGED_DOMAIN[port]];
    end
    for (int port = 0; port < 2; port++) begin
      wait_delivered(0, STAGED_DOMAIN[port], start[port] + STAGED_RELEASES, 1000);
      egress_hold[0][port] = 1'b1;
    end
    $display("[%0.2f ns] die A link %0d trains, domains %0d and %0d released %0d and %0d more, egress ports held",
             $realtime, STAGED_LINK, STAGED_DOMAIN[0], STAGED_DOMAIN[1],
             delivered_count[0][STAGED_DOMAIN[0]] - start[0], delivered_count[0][STAGED_DOMAIN[1]] - start[1]);
    wait_cycles(STAGED_HOLD);
    for (int port = 0; port < 2; port++) begin
      expect_register(1, REG_DOMAIN_STATE + 12'(4 * STAGED_DOMAIN[port]), 32'h3F000000, 32'(WINDOW) << 24,
                      $sformatf("DOMAIN_STATE_%0d with die A's egress ports held", STAGED_DOMAIN[port]));
    end

    // kept flits sent, egress released
    tx_rst_n[1][STAGED_LINK] = 1'b1;
    wait_trained(4000);
    wait_cycles(400);
    expect_register(0, REG_PROTOCOL_ERRORS, 32'hFFFF, 32'h0,
                    $sformatf("PROTOCOL_ERRORS after link %0d sent its kept flits", STAGED_LINK));
    egress_hold[0] = '{default: 1'b0};
    reg_write_value(1, REG_LINK_ENABLE, 32'hFF);
    wait_cycles(300);

    // Flits kept in staging through the reset can hold their domains' heads
    // at die B past the 1024-cycle stall count, so the sticky bits are
    // cleared before the last check.
    traffic_domain[1] = '{default: -1};
    drain_and_check(3000);
    wait_cycles(SETTLE_CYCLES);
    reg_write_value(1, REG_DOMAIN_STALL, 32'hFF);
    fork
      expect_final_status(0, 8'h00);
      expect_final_status(1, 8'h00);
    join
  endtask

  // ============================================================== sequencer

  initial begin : sequencer
    longint seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    seed = 64'h9E3779B97F4A7C15;
    for (int index = 0; index < test_name.len(); index++) begin
      seed = (seed ^ longint'(test_name[index])) * 64'h100000001B3;
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    if (random_state == 0) begin
      random_state = 64'h1;
    end

    configure_lanes();
    $display("run %s, core period %0.3f ns, seed %0d", test_name, core_period_ns, seed);
    config_done = 1'b1;
    fork
      power_on_reset();
    join_none

    case (test_name)
      "two_die":        run_two_die();
      "window_refresh": run_window_refresh();
      "staged_total":   run_staged_total();
      default:          fail($sformatf("unknown run %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle[0]);
    finish_run();
  end

  initial begin : watchdog
    wait (config_done);
    #(watchdog_ns);
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
