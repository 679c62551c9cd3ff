==========================================================================
P17 and P18: the partition on the transmit-reset mends; S30 and S31
==========================================================================

1 Runs
======

=== ============================================================================
Run What it did
=== ============================================================================
P17 ``make views THREADS=8`` from an empty build folder on the RTL of commit
    b493dc4 (the write side's count in reset against the read pointer seen
    two cycles earlier, the crossing's asynchronous request flop and the
    far side's ten settle edges, the misplaced mark as a lost event), with
    the flow of the same commit, unchanged for the partition since P16.
S30 The whole sign-off of the partition on P17
    (``signoff run signoff/ilb_link.toml --record -j 3``), with the bench
    of commit 5d75144, which holds the tests of the mends.
P18 ``make views THREADS=12`` on P17's build folder after commit 4086a7a:
    the new tie stage (``5_tie``, ``flow/ilb_link/ties.tcl``) on P17's last
    repair round, then the full route, the final stage and the views.
    Everything before ``5_tie`` is P17's.
S31 The whole sign-off of the partition on P18, as S30.
=== ============================================================================

2 Figures
=========

Synthesis gives 23,605 cells (P16: 23,398). The 207 more are mostly the
settle flops of the five crossings and the kept read pointer of the
transmit FIFO. The flow's own figures on the rounds' parasitics, then the
full route of the last round:

============================= =========== =========== =========== ===========
Round                         ``func``    ``shift``   hold        ``func``
============================= =========== =========== =========== ===========
setup ``func`` SS before      +20.5 ps    --          --          +20.4 ps
setup ``func`` SS after       +20.5 ps    --          --          +20.4 ps
hold ``func`` FF after        +5.1 ps     --          --          +5.1 ps
hold ``shift`` SS before      --          -172.4 ps   -14.3 ps    --
hold ``shift`` SS after       --          -15.9 ps    +34.9 ps    --
hold ``shift`` FF after       --          -19.6 ps    +12.0 ps    --
router violations left        0           39          22          0
============================= =========== =========== =========== ===========

P17's full route destroyed 31,615 wires and routed from the guides with 0
violations. Its final stage read setup +17.8 ps at SS and hold +4.5 ps at
FF in ``func``.

S30 passed 25 checks and failed two:

* crossings: the reset check took each far side's synchronizer as broken,
  because the settle flop (``settled_q``) enables the release between its
  two stages. Commit 4086a7a lists that flop under ``gated_by`` in the reset
  entries of both levels, and the crossings check alone then passed on P17.
* electrical: 5 pins over 320 ps of slew at FF, worst 324.5 ps at
  ``g_lane_reset[0].u_rx_reset.side_first_q`` D. Synthesis maps every
  constant to one TIEHI (``hilomap -singleton``), and with the request and
  settle flops of the crossings that cell drove 28 pins across the
  partition. P16's tie drove fewer pins and met the limit.

Everything else passed in S30: setup, hold in both modes, routing, drc,
lvs, IR, bench, coverage, mutants (28 of 30 and 16 of 20), gatesim and the
RTL equivalence.

The tie stage of P18 gave each of the 28 pins a TIEHI of its own
(``repair_tie_fanout -separation 1``) and legalized with 9.9 um of total
movement, at most 0.9 um for one cell. The full route destroyed 31,612
wires and ended with 0 violations. The final stage read setup +18.2 ps at SS
and hold +4.9 ps at FF in ``func``, and its electrical report lists no
pin.

S31 on P18 reads **SIGNOFF PASS** (27 checks pass; frozen, macros,
antenna, rebuilt, levels, faults and record do not apply):

=============================== ==================== ====================
Check                           S31 on P18           S27 on P16
=============================== ==================== ====================
setup ``func`` SS               +18.2 ps             +7.0 ps
hold ``func`` FF                +4.9 ps (SS +13.9,   +6.4 ps (SS +11.6,
                                TT +8.9)             TT +9.7)
hold ``shift`` SS, TT, FF       +13.9, +8.9, +4.9 ps +11.6, +9.7, +6.4 ps
setup ``shift`` SS              +4,799.5 ps          +860.9 ps
slews over 320 ps               none                 none
routing, drc, lvs, crossings    clean, pass          clean, pass
IR drop                         0.37% VDD, 0.34% VSS 0.37%, 0.41%
coverage                        99.0% lines, 98.3%   98.4%, 97.6%
                                branches
mutants                         28 of 30 (all), 16   27 of 30, 16 of 20
                                of 20 (control)
bench                           12 runs pass         12 runs pass
=============================== ==================== ====================

The worst shift setup path now runs from the chain's lockup latch
``scan_lockup_0_1`` into ``settle_q[2]`` of lane 1's crossing. Why S27's
worst path (+860.9 ps) is no longer the worst was not traced.

Surviving mutants: the staging queue's
full test (never reached, since the selector never sends into a full
queue), lane 1's clock inverted (the elastic buffer takes the same words
half a cycle later), and in the control draw the framer's FIFO slot pointer
bit 1 inverted, the framer's write-stage data-end flag stuck at 1, lane 0's
side-released synchronizer stuck at 1 and one next-state constant of the
deskew. The last four were not studied one by one in this run.

.. image:: images/p18_layout.png
   :width: 100%

The picture is the final stage's view of P18's GDS.

3 Times
=======

P17 took 52 min at 8 threads from an empty build folder to the views. P18
took 15 min at 12 threads from the tie stage to the views. S30 took 43 min and S31 39 min at
``-j 3``, each beside the top's flow.
