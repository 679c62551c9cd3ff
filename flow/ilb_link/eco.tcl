# ============================================================================
# eco.tcl
# Link partition repair round settings
# ============================================================================

# ---------------------------------------------------------------- repair margins
# The clock stage's 10 ps hold margin took 114 buffers on scan links here,
# and their new wires cost the router ten minutes a pass. 5 ps took seven.
set eco_hold_margin      5

# Sign-off read the shift hold round's result 5.4 ps below the round's own
# routed estimate at FF, and func setup 0.6 ps below it (run P8, sign-off
# S6), so the hold round and the setup repair keep margins above that.
set eco_hold_round_margin 12
set eco_setup_margin     3

# Passes after the sixth cleared two of the last ten violations in twelve
# minutes.
set eco_route_iterations 6

# The routed partition's leftover violations lie among the receive queue's
# gated clock roots, whose double spacing the router could not fit beside
# a core_clk delay net and the rails. Those roots are routed again at the
# default rule. Releasing every net within 1.5 um of the violations as
# well gave the router some 800 nets and 2,000 new violations.
set eco_violation_rules  drop
set eco_release_margin   0.0

# Nets beside the routed ones can stay ordinary wiring (flow/lib/eco.tcl).
# In run P9's shift round that cut the checker's markers between two nets
# from 206 to 127 (the 46 shorts and 11 of 23 end-of-line keepouts went, the
# corner spacings fell from 133 to 115), but the round took 63 minutes
# instead of 20 at 4 threads, so it stays off.
set eco_neighbour_margin -1

# ---------------------------------------------------------------- Gray buses
# A Gray pointer bit whose source flop or output inverter also drives the
# pointer logic or a scan link lands later than its neighbours. On every bus
# whose bit spread exceeds the target (ps), those side loads are moved
# behind a buffer of their own.
set eco_gray_endpoints   {*_gray_sync.stage1_q*/D}
set eco_gray_spread      80
set eco_side_buffer      BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------- scan clock legs
# In shift, scan_clk passes the same AND gate into every clock mux, but the
# core tree behind its mux is about 210 ps (SS) longer than the lane and
# transmit trees. The scan inputs of the early muxes get a chain of delay
# buffers until their registers' mean arrival meets the core tree's. The
# chains sit on nets that are held at 0 in functional mode.
set eco_scan_clock       scan_clk
set eco_scan_early_trees {g_lane_clock*.u_rx_clock_mux.clk_out tx_clock}
set eco_scan_late_tree   core_clock
set eco_delay_buffer     BUFx2_ASAP7_75t_L

# Built with no wires on its nets, a chain of 14 buffers left the lane
# trees 61 to 83 ps late once routed (run P6), about 5 ps a buffer.
set eco_scan_wire_delay  5.0

# After the round of run P6 the transmit FIFO's write synchronizer still
# missed shift hold by 30 ps at every corner, where the session's own
# estimate had read it repaired, and the lane buffers' read synchronizers
# came within 25 ps of a miss at FF. Three BUFx2 add about 60 ps at SS (19
# to 21 ps each in P6's scan_clk chains) to every bit of a bus under the
# margin.
set eco_gray_shift_hold  80.0
set eco_gray_shift_chain 3
