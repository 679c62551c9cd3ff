==========================================================================
P19: the partition on the settle-count and core-reset mends; S33
==========================================================================

1 Runs
======

=== ============================================================================
Run What it did
=== ============================================================================
P19 ``make views THREADS=12`` from an empty build folder on the RTL of commit
    c77ab73 (the far side's settle count reads settled only when full, and
    the core domain's reset is held through edge 4 by two plain stages),
    with the flow of the same commit, unchanged for the partition since
    P18. A first start on commit 9614d18 was stopped in its clock stage
    (section 2).
S33 The whole sign-off of the partition on P19
    (``signoff run signoff/ilb_link.toml --record -j 3``), with the bench
    of commit bde7733, whose runs rx_reset and core_reset hold the tests of
    the two mends.
=== ============================================================================

2 The first mend of the settle count
====================================

Commit 9614d18 made the far side's release hold itself
(``side_rst_n_q <= side_first_q & (settled_q | side_rst_n_q)``). The
crossings check on the first start's floorplan then failed all five lane and
transmit resets::

    fail reset/core_rst_n: rx_rst_n_0 to g_lane_reset[0].u_rx_reset.side_rst_n_q:
    stage 1 of 2 (g_lane_reset[0].u_rx_reset.side_rst_n_q) must feed one
    flip-flop of its own clock and nothing else, and feeds
    g_lane_reset[0].u_rx_reset.settle_q[0], ... and 151 more

With its own output in its input, the release flop reads as the first stage
of the synchronizer. Commit c77ab73 keeps the synchronizer as it was and
mends the count instead: ``settled_q`` takes the AND of every stage, which
stays true in reset from any start. The crossings check alone passed on
P19's floorplan (8 of 8 items), and both bench tests fail on the RTL before
the mends and pass on it.

3 Figures
=========

Synthesis gives 23,641 cells (P18: 23,605), the 36 more mostly the settle
count's AND and the core reset's two hold stages. The flow's own figures on
the rounds' parasitics:

============================= =========== =========== =========== ===========
Round                         ``func``    ``shift``   hold        ``func``
============================= =========== =========== =========== ===========
setup ``func`` SS before      -4.5 ps     --          --          +7.8 ps
setup ``func`` SS after       +6.1 ps     --          --          +7.8 ps
hold ``func`` FF after        +5.8 ps     --          --          +5.9 ps
hold ``shift`` SS before      --          -188.1 ps   -1.0 ps     --
hold ``shift`` SS after       --          -4.2 ps     +35.1 ps    --
hold ``shift`` FF after       --          -7.6 ps     +12.1 ps    --
============================= =========== =========== =========== ===========

The tie stage gave 28 pins a tie cell each, with 13.4 um of total movement
and at most 1.0 um for one cell. The full route destroyed 31,661 wires and
ended with 0 violations (P18: 31,612). The final stage read setup +4.6 ps
at SS and hold +4.7 ps at FF in ``func``.

S33 on P19 reads **SIGNOFF PASS** (27 checks pass; frozen, macros, antenna,
rebuilt, levels, faults and record do not apply):

=============================== ==================== ====================
Check                           S33 on P19           S31 on P18
=============================== ==================== ====================
setup ``func`` SS               +4.6 ps              +18.2 ps
hold ``func`` FF                +4.7 ps (SS +13.1,   +4.9 ps (SS +13.9,
                                TT +10.1)            TT +8.9)
hold ``shift`` SS, TT, FF       +13.1, +10.1, +4.7   +13.9, +8.9, +4.9 ps
setup ``shift`` SS              +899.6 ps            +4,799.5 ps
routing, drc, lvs, crossings    clean, pass          clean, pass
IR drop                         0.50% VDD, 0.43% VSS 0.37%, 0.34%
coverage                        99.0% lines, 98.9%   99.0%, 98.3%
                                branches
mutants                         28 of 30 (all), 16   28 of 30, 16 of 20
                                of 20 (control)
bench                           12 runs pass         12 runs pass
=============================== ==================== ====================

The survivors are those of S31: the staging queue's full test, lane 1's
clock inverted, the framer's FIFO slot pointer bit 1, the framer's
write-stage data-end flag stuck at 1, lane 0's side-released synchronizer
stuck at 1 and one next-state constant of the deskew. The drop now peaks on
lane 1's clock root buffer (``clkbuf_0_g_lane_clock[1].u_rx_clock_mux.clk_out``),
within the partition's 0.6%. Why the setup slack fell from +18.2 to +4.6 ps
and the drop rose was not traced.

.. image:: images/p19_layout.png
   :width: 100%

The picture is the final stage's view of P19's GDS.

4 Times
=======

P19 took 44 min at 12 threads from an empty build folder to the views. S33
took 40 min at ``-j 3``, beside the top's flow.
