// ============================================================================
// ilb_selector.sv
// Link selector with sequence stamping and window credits
// ============================================================================

module ilb_selector
  import ilb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [LINKS-1:0]                link_enable,

  input  logic [1:0]                      head_valid,
  output logic [1:0]                      head_ready,
  input  logic [FLIT_BITS-1:0]            head_flit [2],
  input  logic [1:0]                      head_preceding [2],
  input  logic [2:0]                      follower_domain [2],

  input  logic [1:0]                      release_valid,
  input  logic [1:0][2:0]                 release_domain,

  output logic [LINKS-1:0]                sel_valid,
  output logic [LINKS-1:0]                sel_last,
  output logic [LINKS-1:0][HALF_BITS-1:0] sel_data,
  input  logic [LINKS-1:0]                sel_slot_free,
  input  logic [LINKS-1:0]                sel_ready,
  input  logic [LINKS-1:0][3:0]           sel_credit_0,
  input  logic [LINKS-1:0][3:0]           sel_credit_1,
  input  logic [LINKS-1:0]                sel_window_valid,
  input  logic [LINKS-1:0][2:0]           sel_window_domain,
  input  logic [LINKS-1:0][5:0]           sel_window_total,

  output logic [DOMAINS-1:0][7:0]         next_sequence,
  output logic [DOMAINS-1:0][5:0]         outstanding
);

  localparam int PAIRS = LINKS * (LINKS - 1) / 2;

  // pair index in the upper triangle
  function automatic int pair_index(input int low, input int high);
    return low * (2 * LINKS - low - 1) / 2 + high - low - 1;
  endfunction

  // --------------------------------------------------------------------------
  // Partition inputs
  // --------------------------------------------------------------------------

  logic [LINKS-1:0]      slot_free_q;
  logic [LINKS-1:0]      link_ready_q;
  logic [3:0]            far_total_q [LINKS][2];
  logic [LINKS-1:0]      window_valid_q;
  logic [LINKS-1:0][2:0] window_domain_q;
  logic [LINKS-1:0][5:0] window_total_q;

  // pulses and levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_q    <= '0;
      link_ready_q   <= '0;
      window_valid_q <= '0;
      for (int link = 0; link < LINKS; link++) begin
        far_total_q[link][0] <= '0;
        far_total_q[link][1] <= '0;
      end
    end else begin
      slot_free_q    <= sel_slot_free;
      link_ready_q   <= sel_ready;
      window_valid_q <= sel_window_valid;
      for (int link = 0; link < LINKS; link++) begin
        far_total_q[link][0] <= sel_credit_0[link];
        far_total_q[link][1] <= sel_credit_1[link];
      end
    end
  end

  // window arrival fields
  always_ff @(posedge clk) begin
    window_domain_q <= sel_window_domain;
    window_total_q  <= sel_window_total;
  end

  // --------------------------------------------------------------------------
  // Link credits returned by the far die
  // --------------------------------------------------------------------------

  logic [3:0] far_seen_q [LINKS][2];
  logic [3:0] returned_q [LINKS][2];

  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      for (int port = 0; port < 2; port++) begin
        if (!rst_n) begin
          far_seen_q[link][port] <= '0;
          returned_q[link][port] <= '0;
        end else begin
          far_seen_q[link][port] <= far_total_q[link][port];
          returned_q[link][port] <= far_total_q[link][port] - far_seen_q[link][port];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging slots, credits in flight and load per link
  // --------------------------------------------------------------------------

  // Counters follow the dispatch registers, one cycle after the pick.
  logic [LINKS-1:0] dispatch_valid_q;
  logic [LINKS-1:0] dispatch_data_q;
  logic [LINKS-1:0] dispatch_credit_q;
  logic [LINKS-1:0] dispatch_head_q;
  logic [LINKS-1:0] dispatch_port_q;

  logic [2:0]       used_q [LINKS];
  logic [3:0]       in_flight_q [LINKS][2];
  logic [4:0]       load_q [LINKS][2];

  logic [2:0]       used_next [LINKS];
  logic [3:0]       in_flight_next [LINKS][2];
  logic [4:0]       load_next [LINKS][2];
  logic             data_sent [LINKS][2];

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      used_next[link] = used_q[link] + {2'd0, dispatch_valid_q[link]} - {2'd0, slot_free_q[link]};
      for (int port = 0; port < 2; port++) begin
        data_sent[link][port] = dispatch_valid_q[link] && !dispatch_credit_q[link] && dispatch_port_q[link] == port[0];
        in_flight_next[link][port] = in_flight_q[link][port]
                                     + {3'd0, data_sent[link][port]}
                                     - returned_q[link][port];
        load_next[link][port] = load_q[link][port]
                                + {4'd0, dispatch_valid_q[link]}
                                + {4'd0, data_sent[link][port]}
                                - {4'd0, slot_free_q[link]}
                                - {1'b0, returned_q[link][port]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (!rst_n) begin
        used_q[link] <= '0;
      end else begin
        used_q[link] <= used_next[link];
      end
      for (int port = 0; port < 2; port++) begin
        if (!rst_n) begin
          in_flight_q[link][port] <= '0;
          load_q[link][port]      <= '0;
        end else begin
          in_flight_q[link][port] <= in_flight_next[link][port];
          load_q[link][port]      <= load_next[link][port];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Eligibility and order, one cycle ahead
  // --------------------------------------------------------------------------

  // Load is staging slots used plus link credits in flight for the port,
  // which orders links as slots used minus credits available. Ties go to the
  // lower link number. These registers see only counters, never the pick of
  // their own cycle.
  logic [LINKS-1:0] picked;
  logic [LINKS-1:0] link_open;
  logic [LINKS-1:0] eligible_next [2];
  logic [PAIRS-1:0] precedes_next [2];
  logic [LINKS-1:0] eligible_q [2];
  logic [LINKS-1:0] spare_q;
  logic [LINKS-1:0] blocked_q [2];
  logic [LINKS-1:0] spare_blocked_q;
  logic [PAIRS-1:0] precedes_q [2];

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      link_open[link] = link_enable[link] && link_ready_q[link] && !used_next[link][2];
      for (int port = 0; port < 2; port++) begin
        eligible_next[port][link] = link_open[link] && in_flight_next[link][port] < 4'(LINK_CREDITS);
      end
    end
    for (int port = 0; port < 2; port++) begin
      for (int low = 0; low < LINKS; low++) begin
        for (int high = low + 1; high < LINKS; high++) begin
          precedes_next[port][pair_index(low, high)] = load_next[low][port] <= load_next[high][port];
        end
      end
    end
  end

  // A link picked now carries its second half in the next cycle, so it is
  // blocked there. The block is kept apart from the eligibility registers and
  // from dispatch_valid_q, so that the pick feeds a few light flops only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_q         <= '0;
      spare_blocked_q <= '0;
    end else begin
      spare_q         <= link_open;
      spare_blocked_q <= picked & link_open;
    end
    for (int port = 0; port < 2; port++) begin
      if (!rst_n) begin
        eligible_q[port] <= '0;
        blocked_q[port]  <= '0;
        precedes_q[port] <= '0;
      end else begin
        eligible_q[port] <= eligible_next[port];
        blocked_q[port]  <= picked & eligible_next[port];
        precedes_q[port] <= precedes_next[port];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Best and second-best link per egress port
  // --------------------------------------------------------------------------

  logic [LINKS-1:0] eligible [2];
  logic [LINKS-1:0] spare;
  logic [LINKS-1:0] order [2][LINKS];
  logic [LINKS-1:0] best [2];
  logic [LINKS-1:0] runner [2];
  logic [1:0]       any_eligible;
  logic [1:0]       two_eligible;

  // links usable in this cycle
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      eligible[port] = eligible_q[port] & ~blocked_q[port];
    end
    spare = spare_q & ~spare_blocked_q;
  end

  // full order from the triangle
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int row = 0; row < LINKS; row++) begin
        for (int column = 0; column < LINKS; column++) begin
          if (row < column) begin
            order[port][row][column] = precedes_q[port][pair_index(row, column)];
          end else if (row > column) begin
            order[port][row][column] = !precedes_q[port][pair_index(column, row)];
          end else begin
            order[port][row][column] = 1'b1;
          end
        end
      end
    end
  end

  // argmin and runner-up
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      any_eligible[port] = |eligible[port];
      two_eligible[port] = (eligible[port] & (eligible[port] - 1'b1)) != '0;
      for (int link = 0; link < LINKS; link++) begin
        best[port][link] = eligible[port][link];
        for (int other = 0; other < LINKS; other++) begin
          if (eligible[port][other] && !order[port][link][other]) begin
            best[port][link] = 1'b0;
          end
        end
      end
      for (int link = 0; link < LINKS; link++) begin
        runner[port][link] = eligible[port][link] && !best[port][link];
        for (int other = 0; other < LINKS; other++) begin
          if (eligible[port][other] && !order[port][link][other] && !best[port][other]) begin
            runner[port][link] = 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window state per domain
  // --------------------------------------------------------------------------

  // The counters take each cycle's stamps one cycle late, from stamped_q, so
  // that the picks drive only two bits per domain. The current values are the
  // counters plus stamped_q. The window flags are kept exact in registers of
  // their own.
  logic [DOMAINS-1:0][7:0] next_sequence_q;
  logic [5:0]              outstanding_q [DOMAINS];
  logic [DOMAINS-1:0][1:0] stamped_q;
  logic [DOMAINS-1:0]      window_full_q;
  logic [DOMAINS-1:0]      window_last_q;
  logic [DOMAINS-1:0][5:0] far_window_q;
  logic [DOMAINS-1:0][5:0] advance_q;
  logic [DOMAINS-1:0]      window_full;
  logic [DOMAINS-1:0]      window_last;
  logic [DOMAINS-1:0][7:0] sequence_now;
  logic [DOMAINS-1:0][5:0] outstanding_now;
  logic [DOMAINS-1:0][5:0] settled;

  // Outstanding never exceeds WINDOW, so bit 5 alone marks a full window.
  // settled is next_sequence minus the stored total, exactly.
  always_comb begin
    for (int domain = 0; domain < DOMAINS; domain++) begin
      sequence_now[domain]    = next_sequence_q[domain] + {6'd0, stamped_q[domain]};
      outstanding_now[domain] = outstanding_q[domain] + {4'd0, stamped_q[domain]};
      window_full[domain]     = window_full_q[domain];
      window_last[domain]     = window_last_q[domain];
      settled[domain]         = outstanding_now[domain] - advance_q[domain];
    end
  end

  // --------------------------------------------------------------------------
  // Window totals from the far die
  // --------------------------------------------------------------------------

  // Totals of one domain may arrive out of order on different links. Each
  // arrival is checked against the stored total, the newest per domain is
  // chosen a cycle later, and the 1 to 32 ahead rule is applied once more
  // against the stored total before it is taken.
  logic [LINKS-1:0][5:0]   ahead;
  logic [LINKS-1:0]        candidate_next;
  logic [PAIRS-1:0]        newer_next;
  logic [LINKS-1:0]        candidate_q;
  logic [LINKS-1:0][2:0]   candidate_domain_q;
  logic [LINKS-1:0][5:0]   candidate_total_q;
  logic [PAIRS-1:0]        newer_q;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      ahead[link] = window_total_q[link] - far_window_q[window_domain_q[link]];
      candidate_next[link] = window_valid_q[link] && ahead[link] != 6'd0 && ahead[link] <= 6'(WINDOW);
    end
    for (int low = 0; low < LINKS; low++) begin
      for (int high = low + 1; high < LINKS; high++) begin
        newer_next[pair_index(low, high)] = (window_total_q[high] - window_total_q[low]) != 6'd0
                                            && (window_total_q[high] - window_total_q[low]) <= 6'(WINDOW);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q <= '0;
    end else begin
      candidate_q <= candidate_next;
    end
  end

  always_ff @(posedge clk) begin
    candidate_domain_q <= window_domain_q;
    candidate_total_q  <= window_total_q;
    newer_q            <= newer_next;
  end

  logic [LINKS-1:0]              newest [DOMAINS];
  logic [DOMAINS-1:0]            update_valid_next;
  logic [DOMAINS-1:0][5:0]       update_total_next;
  logic [DOMAINS-1:0]            update_valid_q;
  logic [DOMAINS-1:0][5:0]       update_total_q;

  // newest total per domain
  always_comb begin
    logic beaten;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      update_total_next[domain] = '0;
      for (int link = 0; link < LINKS; link++) begin
        newest[domain][link] = candidate_q[link] && candidate_domain_q[link] == domain[2:0];
        for (int other = 0; other < LINKS; other++) begin
          if (other < link) begin
            beaten = !newer_q[pair_index(other, link)];
          end else if (other > link) begin
            beaten = newer_q[pair_index(link, other)];
          end else begin
            beaten = 1'b0;
          end
          if (candidate_q[other] && candidate_domain_q[other] == domain[2:0] && beaten) begin
            newest[domain][link] = 1'b0;
          end
        end
        if (newest[domain][link]) begin
          update_total_next[domain] = update_total_next[domain] | candidate_total_q[link];
        end
      end
      update_valid_next[domain] = |newest[domain];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= '0;
      update_total_q <= '0;
    end else begin
      update_valid_q <= update_valid_next;
      update_total_q <= update_total_next;
    end
  end

  logic [DOMAINS-1:0][5:0] gain;
  logic [DOMAINS-1:0]      take_total;

  // A legal total is never ahead of next_sequence, so the gain must also fit
  // within the flits outstanding. This rejects a stale total that wrapped to
  // look ahead, as after a link held flits in staging through a retrain.
  always_comb begin
    for (int domain = 0; domain < DOMAINS; domain++) begin
      gain[domain] = update_total_q[domain] - far_window_q[domain];
      take_total[domain] = update_valid_q[domain] && gain[domain] != 6'd0 && gain[domain] <= settled[domain];
    end
  end

  // outstanding takes the advance a cycle after the stored total, which only
  // delays credits and never lets the window overrun
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_window_q <= '0;
      advance_q    <= '0;
    end else begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (take_total[domain]) begin
          far_window_q[domain] <= update_total_q[domain];
          advance_q[domain]    <= gain[domain];
        end else begin
          advance_q[domain]    <= 6'd0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window totals to the far die
  // --------------------------------------------------------------------------

  logic [1:0]              release_valid_q;
  logic [1:0][2:0]         release_domain_q;
  logic [DOMAINS-1:0][5:0] released_q;
  logic [DOMAINS-1:0]      pending_q;
  logic [1:0][1:0]         group_pointer_q;
  logic                    group_swap_q;
  logic [6:0]              refresh_count_q;
  logic [2:0]              refresh_domain_q;
  logic [DOMAINS-1:0]      refresh_q;

  // release pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= '0;
    end else begin
      release_valid_q <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_domain_q <= release_domain;
  end

  // A total can be lost on the link or leave staging without its window-valid
  // bit, and an idle bridge would never send it again. One domain after
  // another is marked pending every 128 cycles, so each total is offered
  // again every 1,024 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_count_q  <= '0;
      refresh_domain_q <= '0;
      refresh_q        <= '0;
    end else begin
      refresh_count_q <= refresh_count_q + 7'd1;
      refresh_q       <= '0;
      if (&refresh_count_q) begin
        refresh_domain_q            <= refresh_domain_q + 3'd1;
        refresh_q[refresh_domain_q] <= 1'b1;
      end
    end
  end

  // rotating pick per group of four domains
  logic [1:0][1:0] chosen;
  logic [1:0]      group_waiting;
  logic [1:0][2:0] carry_domain;
  logic [1:0][5:0] carry_total;

  always_comb begin
    logic       found;
    logic [1:0] probe;
    for (int group = 0; group < 2; group++) begin
      chosen[group] = group_pointer_q[group];
      found = 1'b0;
      for (int step = 0; step < 4; step++) begin
        probe = group_pointer_q[group] + step[1:0];
        if (!found && pending_q[4 * group + int'(probe)]) begin
          chosen[group] = probe;
          found = 1'b1;
        end
      end
      group_waiting[group] = |pending_q[4 * group +: 4];
      carry_domain[group]  = {group[0], chosen[group]};
      carry_total[group]   = released_q[carry_domain[group]];
    end
  end

  // --------------------------------------------------------------------------
  // Order between the heads
  // --------------------------------------------------------------------------

  logic       first_q;
  logic [2:0] head_domain [2];
  logic       same_domain;
  logic [1:0] held;
  logic [1:0] stampable;
  logic       lead;

  // A head waits while the other buffer holds an earlier flit of its domain
  // behind that buffer's head, so that each domain is stamped in the order of
  // acceptance across both ports. Of two heads in one domain the older leads.
  always_comb begin
    head_domain[0] = head_flit[0][HDR_DOMAIN_LSB +: 3];
    head_domain[1] = head_flit[1][HDR_DOMAIN_LSB +: 3];
    same_domain    = head_valid[0] && head_valid[1] && head_domain[0] == head_domain[1];
    held[0]        = head_preceding[0] == 2'd2 && follower_domain[1] == head_domain[0];
    held[1]        = head_preceding[1] == 2'd2 && follower_domain[0] == head_domain[1];
    stampable      = head_valid & ~held;
    lead           = same_domain ? head_preceding[0] != 2'd0 : first_q;
  end

  // --------------------------------------------------------------------------
  // Picks
  // --------------------------------------------------------------------------

  // first and second picks
  logic [2:0]       first_domain;
  logic [2:0]       second_domain;
  logic [1:0]       head_port;
  logic [1:0]       head_wants;
  logic [1:0]       head_sendable;
  logic             best_shared;
  logic             first_wants;
  logic             second_fits;
  logic             second_wants;
  logic             first_sent;
  logic             second_sent;
  logic             clash;
  logic             contest;
  logic [LINKS-1:0] first_pick;
  logic [LINKS-1:0] second_pick;
  logic [LINKS-1:0] credit_pick;
  logic             credit_sent;
  logic             credit_group;
  logic [1:0]       head_sent;
  logic [1:0]       carried;

  // Window and link checks are made per head and only then ordered by lead,
  // which keeps the age compare and first_q off the window lookup. A head
  // that leads always has the domain of head_domain[first_q], because lead
  // differs from first_q only when the two heads share a domain.
  always_comb begin
    first_domain  = head_domain[first_q];
    second_domain = head_domain[!first_q];

    // per head
    for (int head = 0; head < 2; head++) begin
      head_port[head]     = head_domain[head][2];
      head_wants[head]    = stampable[head] && !window_full[head_domain[head]];
      head_sendable[head] = head_wants[head] && any_eligible[head_port[head]];
    end
    best_shared = head_port[0] == head_port[1] || |(best[0] & best[1]);

    first_wants  = head_wants[lead];
    second_fits  = head_wants[!lead];
    second_wants = second_fits && !(same_domain && window_last[head_domain[0]]);

    first_sent = head_sendable[lead];
    first_pick = first_sent ? best[head_port[lead]] : '0;

    // second_sent comes from counts, not from the pick, to keep it short
    clash       = first_sent && best_shared;
    second_pick = '0;
    second_sent = 1'b0;
    if (second_wants) begin
      second_pick = clash ? runner[head_port[!lead]] : best[head_port[!lead]];
      second_sent = clash ? two_eligible[head_port[!lead]] : any_eligible[head_port[!lead]];
    end

    credit_sent = |pending_q && head_sendable == 2'b00 && |spare;
    // lowest spare link
    credit_pick = credit_sent ? (spare & (~spare + 1'b1)) : '0;

    picked = first_pick | second_pick | credit_pick;

    head_sent[0] = lead ? second_sent : first_sent;
    head_sent[1] = lead ? first_sent : second_sent;
    head_ready       = head_sent;

    contest = first_wants && second_fits && first_sent != second_sent;

    // head P carries group P ^ group_swap_q
    credit_group = group_waiting[group_swap_q] ? group_swap_q : !group_swap_q;
    for (int group = 0; group < 2; group++) begin
      carried[group] = head_sent[group ^ int'(group_swap_q)]
                       || (credit_sent && credit_group == group[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence numbers and window bookkeeping
  // --------------------------------------------------------------------------

  logic [DOMAINS-1:0][1:0] stamped;
  logic [DOMAINS-1:0][1:0] bump;
  logic [DOMAINS-1:0][5:0] settled_one;
  logic [DOMAINS-1:0][5:0] settled_two;
  logic [DOMAINS-1:0]      full_next;
  logic [DOMAINS-1:0]      last_next;
  logic [DOMAINS-1:0]      pending_next;

  // next values per domain
  always_comb begin
    for (int domain = 0; domain < DOMAINS; domain++) begin
      stamped[domain] = {1'b0, first_sent && first_domain == domain[2:0]}
                        + {1'b0, second_sent && second_domain == domain[2:0]};
      bump[domain]    = {1'b0, release_valid_q[0] && release_domain_q[0] == domain[2:0]}
                        + {1'b0, release_valid_q[1] && release_domain_q[1] == domain[2:0]};
      settled_one[domain] = settled[domain] + 6'd1;
      settled_two[domain] = settled[domain] + 6'd2;
      case (stamped[domain])
        2'd1: begin
          full_next[domain] = settled_one[domain][5];
          last_next[domain] = &settled_one[domain][4:0];
        end
        2'd2: begin
          full_next[domain] = settled_two[domain][5];
          last_next[domain] = &settled_two[domain][4:0];
        end
        default: begin
          full_next[domain] = settled[domain][5];
          last_next[domain] = &settled[domain][4:0];
        end
      endcase
      pending_next[domain] = bump[domain] != 2'd0
                             || refresh_q[domain]
                             || (pending_q[domain]
                                 && !(carried[domain / 4] && chosen[domain / 4] == domain[1:0]));
    end
  end

  // First choice goes to the head that lost the last contest. Alternating
  // every cycle aliases with a link that frees a staging slot at a fixed
  // period and starves one port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_sequence_q <= '0;
      stamped_q       <= '0;
      window_full_q   <= '0;
      window_last_q   <= '0;
      released_q      <= '0;
      pending_q       <= '0;
      group_pointer_q <= '0;
      group_swap_q    <= 1'b0;
      first_q         <= 1'b0;
    end else begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        released_q[domain] <= released_q[domain] + {4'd0, bump[domain]};
      end
      next_sequence_q <= sequence_now;
      stamped_q       <= stamped;
      window_full_q   <= full_next;
      window_last_q   <= last_next;
      pending_q       <= pending_next;
      for (int group = 0; group < 2; group++) begin
        if (carried[group]) begin
          group_pointer_q[group] <= chosen[group] + 2'd1;
        end
      end
      group_swap_q <= !group_swap_q;
      if (contest) begin
        first_q <= first_sent ? !lead : lead;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (!rst_n) begin
        outstanding_q[domain] <= '0;
      end else begin
        outstanding_q[domain] <= settled[domain];
      end
    end
  end

  always_comb begin
    for (int domain = 0; domain < DOMAINS; domain++) begin
      outstanding[domain] = outstanding_now[domain];
    end
  end

  assign next_sequence = sequence_now;

  // --------------------------------------------------------------------------
  // Stamped flits
  // --------------------------------------------------------------------------

  logic [31:0]          header [2];
  logic [7:0]           head_sequence [2];
  logic [7:0]           following_sequence;
  logic [31:0]          credit_header;
  logic [FLIT_BITS-1:0] stage_q [2];
  logic [HALF_BITS-1:0] tail_q [2];
  logic [31:0]          credit_header_q;

  // The younger of two heads in one domain takes the following number when
  // the older is sent. The increment is formed early and only selected late.
  always_comb begin
    following_sequence = sequence_now[head_domain[0]] + 8'd1;
    for (int head = 0; head < 2; head++) begin
      if (same_domain && lead != head[0] && first_sent) begin
        head_sequence[head] = following_sequence;
      end else begin
        head_sequence[head] = sequence_now[head_domain[head]];
      end
    end
  end

  // link credits, trained bit and CRC are left to the partition
  always_comb begin
    for (int head = 0; head < 2; head++) begin
      header[head] = '0;
      header[head][HDR_DOMAIN_LSB +: 3]     = head_domain[head];
      header[head][HDR_TYPE_LSB +: 2]       = TYPE_DATA;
      header[head][HDR_SEQ_LSB +: 8]        = head_sequence[head];
      header[head][HDR_WIN_VALID_BIT]       = 1'b1;
      header[head][HDR_WIN_DOMAIN_LSB +: 3] = carry_domain[head ^ int'(group_swap_q)];
      header[head][HDR_WIN_TOTAL_LSB +: 6]  = carry_total[head ^ int'(group_swap_q)];
    end
    credit_header = '0;
    credit_header[HDR_TYPE_LSB +: 2]       = TYPE_CREDIT;
    credit_header[HDR_WIN_VALID_BIT]       = 1'b1;
    credit_header[HDR_WIN_DOMAIN_LSB +: 3] = carry_domain[credit_group];
    credit_header[HDR_WIN_TOTAL_LSB +: 6]  = carry_total[credit_group];
  end

  // Both stages load every cycle and the dispatch registers say which flit a
  // link takes, so no pick drives a 256-bit enable.
  always_ff @(posedge clk) begin
    for (int head = 0; head < 2; head++) begin
      stage_q[head] <= {head_flit[head][FLIT_BITS-1:32], header[head]};
      tail_q[head]  <= stage_q[head][FLIT_BITS-1:HALF_BITS];
    end
    credit_header_q <= credit_header;
  end

  // --------------------------------------------------------------------------
  // Dispatch registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid_q  <= '0;
      dispatch_data_q   <= '0;
      dispatch_credit_q <= '0;
    end else begin
      dispatch_valid_q  <= picked;
      dispatch_data_q   <= first_pick | second_pick;
      dispatch_credit_q <= credit_pick;
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      dispatch_head_q[link] <= first_pick[link] ? lead : !lead;
      dispatch_port_q[link] <= first_pick[link] ? first_domain[2] : second_domain[2];
    end
  end

  // --------------------------------------------------------------------------
  // Channel to the partitions
  // --------------------------------------------------------------------------

  logic [LINKS-1:0]                sel_valid_q;
  logic [LINKS-1:0]                sel_last_q;
  logic [LINKS-1:0][HALF_BITS-1:0] sel_data_q;
  logic [LINKS-1:0]                tail_head_q;
  logic [LINKS-1:0]                tail_credit_q;
  logic [LINKS-1:0][HALF_BITS-1:0] channel_data;

  // First half, else second half. The data mux has a select register of its
  // own, which keeps the 128 selects off dispatch_valid_q and the counters.
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      if (dispatch_data_q[link]) begin
        channel_data[link] = stage_q[dispatch_head_q[link]][HALF_BITS-1:0];
      end else if (dispatch_credit_q[link]) begin
        channel_data[link] = {{(HALF_BITS - 32){1'b0}}, credit_header_q};
      end else if (tail_credit_q[link]) begin
        channel_data[link] = '0;
      end else begin
        channel_data[link] = tail_q[tail_head_q[link]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid_q <= '0;
      sel_last_q  <= '0;
    end else begin
      sel_valid_q <= dispatch_valid_q | (sel_valid_q & ~sel_last_q);
      sel_last_q  <= ~dispatch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sel_data_q <= channel_data;
    for (int link = 0; link < LINKS; link++) begin
      if (dispatch_valid_q[link]) begin
        tail_head_q[link]   <= dispatch_head_q[link];
        tail_credit_q[link] <= dispatch_credit_q[link];
      end
    end
  end

  assign sel_valid = sel_valid_q;
  assign sel_last  = sel_last_q;
  assign sel_data  = sel_data_q;

endmodule
