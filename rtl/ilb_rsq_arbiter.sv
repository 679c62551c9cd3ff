// ============================================================================
// ilb_rsq_arbiter.sv
// Receive transfer grants for both egress ports
// ============================================================================

module ilb_rsq_arbiter
  import ilb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LINKS-1:0][1:0] request,
  input  logic [1:0]            ready,
  output logic [LINKS-1:0]      grant_valid,
  output logic [LINKS-1:0]      grant_port
);

  logic [3:0]       waiting_q [LINKS][2];
  logic [1:0]       nonzero_q [LINKS];
  logic [LINKS-1:0] after_last_q [2];
  logic [LINKS-1:0] favor_port1_q;

  logic [1:0]       requested [LINKS];
  logic [LINKS-1:0] taken [2];
  logic [3:0]       waiting_next [LINKS][2];
  logic [LINKS-1:0] eligible [2];
  logic [LINKS-1:0] first_choice [2];
  logic [LINKS-1:0] other_choice [2];
  logic [LINKS-1:0] grant [2];
  logic [LINKS-1:0]           contested;
  logic                       port0_loses;
  logic                       port1_loses;

  // --------------------------------------------------------------------------
  // Choices per port
  // --------------------------------------------------------------------------

  // A link granted last cycle still sends its second half, so it sits out. The
  // pulse arriving now counts at once to keep the grant within one cycle.
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      requested[link] = request[link];
    end
    for (int port = 0; port < 2; port++) begin
      for (int link = 0; link < LINKS; link++) begin
        eligible[port][link] = (nonzero_q[link][port] || requested[link][port])
                               && !grant_valid[link]
                               && ready[port];
      end
    end
  end

  // Round robin over the links after the last grant, then the rest. The last
  // candidate in that order comes from a suffix in parallel with the first.
  always_comb begin
    logic [2*LINKS-1:0] ordered;
    logic [2*LINKS-1:0] earlier;
    logic [2*LINKS-1:0] later;
    logic [2*LINKS-1:0] first;
    logic [2*LINKS-1:0] last;
    for (int port = 0; port < 2; port++) begin
      ordered = {eligible[port] & ~after_last_q[port], eligible[port] & after_last_q[port]};
      earlier = {ordered[2*LINKS-2:0], 1'b0};
      later   = {1'b0, ordered[2*LINKS-1:1]};
      for (int shift = 1; shift < 2 * LINKS; shift = shift * 2) begin
        earlier = earlier | (earlier << shift);
        later   = later | (later >> shift);
      end
      first               = ordered & ~earlier;
      last                = ordered & ~later;
      first_choice[port]  = first[LINKS-1:0] | first[2*LINKS-1:LINKS];
      other_choice[port]  = (last[LINKS-1:0] | last[2*LINKS-1:LINKS]) & ~first_choice[port];
    end
  end

  // --------------------------------------------------------------------------
  // Contest for one link
  // --------------------------------------------------------------------------

  // When both first choices name one link, the port that lost the previous
  // contest for that link wins. The loser takes its last candidate instead,
  // or nothing when it has no other.
  assign contested   = first_choice[0] & first_choice[1];
  assign port0_loses = |(contested & favor_port1_q);
  assign port1_loses = |(contested & ~favor_port1_q);

  assign grant[0] = port0_loses ? other_choice[0] : first_choice[0];
  assign grant[1] = port1_loses ? other_choice[1] : first_choice[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_port1_q <= '0;
    end else begin
      favor_port1_q <= favor_port1_q ^ contested;
    end
  end

  // --------------------------------------------------------------------------
  // Grant registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_port  <= '0;
    end else begin
      grant_valid <= grant[0] | grant[1];
      grant_port  <= grant[1];
    end
  end

  // --------------------------------------------------------------------------
  // Waiting counts and pointers
  // --------------------------------------------------------------------------

  // Counts and pointers follow the grant registers one cycle late, which keeps
  // them off the grant path. The late update is harmless because the granted
  // link sits out that cycle.
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      taken[0][link] = grant_valid[link] && !grant_port[link];
      taken[1][link] = grant_valid[link] && grant_port[link];
      for (int port = 0; port < 2; port++) begin
        waiting_next[link][port] = waiting_q[link][port]
                                   + {3'd0, requested[link][port]}
                                   - {3'd0, taken[port][link]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      for (int port = 0; port < 2; port++) begin
        if (!rst_n) begin
          waiting_q[link][port] <= '0;
          nonzero_q[link][port] <= 1'b0;
        end else begin
          waiting_q[link][port] <= waiting_next[link][port];
          nonzero_q[link][port] <= (waiting_next[link][port] != 4'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!rst_n) begin
        after_last_q[port] <= '0;
      end else if (|taken[port]) begin
        for (int link = 0; link < LINKS; link++) begin
          after_last_q[port][link] <= |(taken[port] & LINKS'((1 << link) - 1));
        end
      end
    end
  end

endmodule
