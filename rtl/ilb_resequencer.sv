// ============================================================================
// ilb_resequencer.sv
// Reorder window and release loop for one egress port
// ============================================================================

module ilb_resequencer
  import ilb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [LINKS-1:0]                xfer_valid,
  input  logic [LINKS-1:0]                xfer_last,
  input  logic [LINKS-1:0]                xfer_port,
  input  logic [LINKS-1:0][HALF_BITS-1:0] xfer_data,

  output logic                            out_valid,
  input  logic                            out_ready,
  output logic [FLIT_BITS-1:0]            out_flit,

  output logic                            release_valid,
  output logic [2:0]                      release_domain,

  output logic [3:0][7:0]                 head_seq,
  output logic [3:0]                      head_present,
  output logic [3:0]                      stalled,
  output logic                            protocol_error
);

  localparam int LOCAL_DOMAINS = 4;
  localparam int STALL_BITS    = 10;

  logic [LINKS-1:0]                          first_select;
  logic [LINKS-1:0]                          second_select;
  logic [HALF_BITS-1:0]                      first_half;
  logic [HALF_BITS-1:0]                      second_half;

  logic [LOCAL_DOMAINS-1:0]                  first_domain;
  logic [WINDOW-1:0]                         first_slot;

  logic                                      first_valid_q;
  logic [HALF_BITS-1:0]                      first_half_q;
  logic [LOCAL_DOMAINS-1:0]                  write_domain_q;
  logic [WINDOW-1:0]                         write_slot_q;
  logic [7:0]                                write_head;
  logic [7:0]                                write_seq;
  logic [6:0]                                write_address;
  logic [7:0]                                seq_offset;
  logic                                      in_window;
  logic                                      duplicate;
  logic                                      accept;
  logic [WINDOW*LOCAL_DOMAINS-1:0]           write_onehot;
  logic [WINDOW*LOCAL_DOMAINS-1:0]           write_set;
  logic [WINDOW*LOCAL_DOMAINS-1:0]           release_onehot;

  logic [WINDOW*LOCAL_DOMAINS-1:0]           present_q;
  logic [7:0]                                head_q [LOCAL_DOMAINS];
  logic [WINDOW-1:0]                         head_slot_q [LOCAL_DOMAINS];
  logic [LOCAL_DOMAINS-1:0]                  after_last_q;
  logic [LOCAL_DOMAINS-1:0]                  candidates;
  logic [LOCAL_DOMAINS-1:0]                  pick;
  logic [1:0]                                pick_domain;
  logic [4:0]                                pick_slot;
  logic                                      release_now;
  logic                                      read_allowed;

  logic [LOCAL_DOMAINS-1:0]                  domain_waiting;
  logic [LOCAL_DOMAINS-1:0][STALL_BITS-1:0]  stall_count_q;

  logic [3:0][63:0]                          read_data;

  // --------------------------------------------------------------------------
  // Transfer select
  // --------------------------------------------------------------------------

  // At most one first half and one second half for this port per cycle.
  always_comb begin
    first_half  = '0;
    second_half = '0;
    for (int link = 0; link < LINKS; link++) begin
      first_select[link]  = xfer_valid[link] && (xfer_port[link] == 1'(PORT)) && !xfer_last[link];
      second_select[link] = xfer_valid[link] && (xfer_port[link] == 1'(PORT)) && xfer_last[link];
      first_half  = first_half  | (xfer_data[link] & {HALF_BITS{first_select[link]}});
      second_half = second_half | (xfer_data[link] & {HALF_BITS{second_select[link]}});
    end
  end

  // The first half waits one cycle here so that the window and duplicate check
  // starts from registers. Both halves are then written together in the cycle
  // that the second half arrives, which costs no latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
    end else begin
      first_valid_q <= |first_select;
    end
  end

  // Decode the write address here to keep the check cycle short.
  always_comb begin
    for (int domain = 0; domain < LOCAL_DOMAINS; domain++) begin
      first_domain[domain] = (first_half[HDR_DOMAIN_LSB +: 2] == 2'(domain));
    end
    for (int slot = 0; slot < WINDOW; slot++) begin
      first_slot[slot] = (first_half[HDR_SEQ_LSB +: 5] == 5'(slot));
    end
  end

  always_ff @(posedge clk) begin
    first_half_q   <= first_half;
    write_domain_q <= first_domain;
    write_slot_q   <= first_slot;
  end

  // --------------------------------------------------------------------------
  // Window and duplicate check
  // --------------------------------------------------------------------------

  assign write_seq     = first_half_q[HDR_SEQ_LSB +: 8];
  assign write_address = {first_half_q[HDR_DOMAIN_LSB +: 2], write_seq[4:0]};

  always_comb begin
    write_head = '0;
    for (int domain = 0; domain < LOCAL_DOMAINS; domain++) begin
      write_head = write_head | (head_q[domain] & {8{write_domain_q[domain]}});
      for (int slot = 0; slot < WINDOW; slot++) begin
        write_onehot[WINDOW*domain + slot] = write_domain_q[domain] && write_slot_q[slot];
      end
    end
  end

  assign seq_offset = write_seq - write_head;
  assign in_window  = (seq_offset < 8'(WINDOW));
  assign duplicate  = |(present_q & write_onehot);
  assign accept     = first_valid_q && in_window && !duplicate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= first_valid_q && !accept;
    end
  end

  // --------------------------------------------------------------------------
  // Release loop
  // --------------------------------------------------------------------------

  // Each head is also kept as a one-hot slot, which takes the lookup and the
  // clear off a binary decode.
  always_comb begin
    for (int domain = 0; domain < LOCAL_DOMAINS; domain++) begin
      head_present[domain] = |(present_q[WINDOW*domain +: WINDOW] & head_slot_q[domain]);
      head_seq[domain]     = head_q[domain];
    end
  end

  assign candidates  = head_present & {LOCAL_DOMAINS{read_allowed}};
  assign release_now = |candidates;

  // round robin over the domains, starting after the last one released
  always_comb begin
    logic [2*LOCAL_DOMAINS-1:0] doubled;
    logic [2*LOCAL_DOMAINS-1:0] earlier;
    logic [2*LOCAL_DOMAINS-1:0] first;
    doubled = {candidates, candidates & after_last_q};
    earlier = {doubled[2*LOCAL_DOMAINS-2:0], 1'b0};
    earlier = earlier | (earlier << 1);
    earlier = earlier | (earlier << 2);
    earlier = earlier | (earlier << 4);
    first   = doubled & ~earlier;
    pick    = first[LOCAL_DOMAINS-1:0] | first[2*LOCAL_DOMAINS-1:LOCAL_DOMAINS];
  end

  always_comb begin
    pick_domain = '0;
    pick_slot   = '0;
    for (int domain = 0; domain < LOCAL_DOMAINS; domain++) begin
      pick_domain = pick_domain | (2'(domain) & {2{pick[domain]}});
      pick_slot   = pick_slot | (head_q[domain][4:0] & {5{pick[domain]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last_q <= '0;
      for (int domain = 0; domain < LOCAL_DOMAINS; domain++) begin
        head_q[domain]      <= '0;
        head_slot_q[domain] <= WINDOW'(1);
      end
    end else begin
      for (int domain = 0; domain < LOCAL_DOMAINS; domain++) begin
        if (pick[domain]) begin
          head_q[domain]      <= head_q[domain] + 8'd1;
          head_slot_q[domain] <= {head_slot_q[domain][WINDOW-2:0], head_slot_q[domain][WINDOW-1]};
        end
      end
      if (release_now) begin
        for (int domain = 0; domain < LOCAL_DOMAINS; domain++) begin
          after_last_q[domain] <= |(pick & LOCAL_DOMAINS'((1 << domain) - 1));
        end
      end
    end
  end

  // A write needs a clear presence bit and a release a set one, so a write and
  // a read never meet on one word in one cycle. The set leaves out the
  // duplicate term to stay short. A duplicate only sets a bit that is already
  // set, and the clear wins for a duplicate of the head released this cycle.
  always_comb begin
    for (int domain = 0; domain < LOCAL_DOMAINS; domain++) begin
      release_onehot[WINDOW*domain +: WINDOW] = head_slot_q[domain] & {WINDOW{pick[domain]}};
    end
  end

  assign write_set = write_onehot & {WINDOW*LOCAL_DOMAINS{first_valid_q && in_window}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_q <= '0;
    end else begin
      present_q <= ~release_onehot & (present_q | write_set);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid  <= 1'b0;
      release_domain <= '0;
    end else begin
      release_valid  <= release_now;
      release_domain <= {1'(PORT), pick_domain};
    end
  end

  // --------------------------------------------------------------------------
  // Window memories
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [63:0] write_data;

    if (bank < 2) begin : g_first
      assign write_data = first_half_q[64*bank +: 64];
    end else begin : g_second
      assign write_data = second_half[64*(bank-2) +: 64];
    end

    ilb_sram_128x64 u_sram (
      .clk           (clk),
      .write_enable  (accept),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (release_now),
      .read_address  ({pick_domain, pick_slot}),
      .read_data     (read_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Egress buffer
  // --------------------------------------------------------------------------

  ilb_egress_buffer u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_issued  (release_now),
    .read_data    (read_data),
    .read_allowed (read_allowed),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_flit     (out_flit)
  );

  // --------------------------------------------------------------------------
  // Stall detection
  // --------------------------------------------------------------------------

  // The head bit is clear here, so any set bit of the domain is a later flit.
  always_comb begin
    for (int domain = 0; domain < LOCAL_DOMAINS; domain++) begin
      domain_waiting[domain] = !head_present[domain] && (|present_q[WINDOW*domain +: WINDOW]);
      stalled[domain]        = domain_waiting[domain] && (&stall_count_q[domain]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_count_q <= '0;
    end else begin
      for (int domain = 0; domain < LOCAL_DOMAINS; domain++) begin
        if (!domain_waiting[domain]) begin
          stall_count_q[domain] <= '0;
        end else if (!(&stall_count_q[domain])) begin
          stall_count_q[domain] <= stall_count_q[domain] + 1'b1;
        end
      end
    end
  end

endmodule
