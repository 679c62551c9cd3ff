=================================================
S1: whole sign-off of the partition on run P5
=================================================

1 Run
=====

``signoff run signoff/ilb_link.toml --record -j 4`` was run on the routed
partition of run P5 (final database, GDS and the views written from it),
with the shift constraints of commit 12fd53b, which set their port delays
against the mean ``scan_clk`` arrival at the registers. The run took 31
minutes and wrote its main figures to ``runs/signoff.csv``.

A first run with the same inputs failed only because the pending row for
the shift port delays no longer covered a miss, and the row was removed.
The second run (30 minutes) gave ``SIGNOFF OPEN``: 22 checks pass, 4 are
open, and none fails.

2 Result
========

The checks and their outcome are given in the following table. OPEN marks
a check whose misses are listed in ``signoff/pending``.

============ ======= =====================================================
Check        Outcome Items or figure
============ ======= =====================================================
lock         PASS    2 of 2
design       PASS    14 of 14
size         PASS    23,266 cells after synthesis
placement    PASS    4 of 4
structure    PASS    7 of 7
equiv        PASS    5 of 5 (compared with ``scan_en`` at 0)
crossings    PASS    8 of 8
parasitics   PASS    3 of 3
corners      PASS    11 of 11
constrained  PASS    19 of 19
clocks       PASS    25 of 25
exceptions   PASS    3 of 3
sdc          PASS    28 of 28
grid         PASS    7 of 7
bench        PASS    21 of 21
coverage     PASS    97.8% lines, 96.2% branches
power        PASS    15.41 mW
ir           PASS    0.40% (2.8 mV)
gatesim      PASS    24 of 24
drc          PASS    3 of 3
rtl          PASS    6 of 6
mutants      PASS    86.7% of mutants, 75% in control logic
routing      OPEN    6 rule violations, one of them an M3 short
lvs          OPEN    the same short
slack        OPEN    setup -11.1 ps in ``func`` at SS; hold in ``shift``
electrical   OPEN    38 pins over the 320 ps slew limit at SS
============ ======= =====================================================

The shift port delays now pass the sdc check. The shift hold misses that
remain are inside the partition::

   hold/shift/SS         -0.184 ns  u_wr_gray_sync.d[0] to u_wr_gray_sync.stage1_q[0]/D; 85 of 19604 endpoints miss
   output_hold/shift/SS  -0.064 ns  tx_data_0[14] register to tx_data_0[14]; 44 of 232 endpoints miss
   hold/shift/FF         -0.115 ns  same path; 85 of 19604 endpoints miss

In ``shift`` every register runs on ``scan_clk``, which reaches the lane
trees after about 230 ps and the core tree after about 490 ps at SS. The
lanes' Gray pointers into their first synchronizer stage, the lane
buffers' words into the deskew slots and the ``tx_data`` outputs, all
launched on a lane tree, then miss hold against the core tree or the mean
arrival. The flow repairs hold in ``func`` only, where these paths cross
asynchronous clocks and are not timed for hold.

The routing misses lie in one spot of the receive queue (x 63 to 73 um,
y 41 to 46 um), among the roots of its gated clocks, where the guides use
up to 86% of the M4 tracks. The map below is drawn from the guides saved
ahead of detailed routing (``make congestion-map``): track usage per 5 um
tile, one panel per layer from M2 at the top to M7 at the bottom, blue for
none, red for full and white over full. Only two tiles near the north edge
(x 45 to 55 um, y 65 to 70 um) go over, with M4 at 104% and 109%, and the
router cleared them.

.. image:: images/p5_congestion.png

Of the 38 slew misses, 26 are on the static ``scan_mode`` fanout, where an
INVx1 drives 26 loads and case analysis hides the net from
``repair_design``, and 12 on one BUFx2 driving 25 loads, whose slew grew
from the global-route estimate to extraction.

3 Repair round on the routed database
=====================================

``flow/lib/eco.tcl`` was written as a repair round on the routed
database, one session per mode: extraction, ``repair_design``, setup and
hold repair, legalization of the new and resized cells only, new wires for
the nets whose pins changed and for the nets in the router's violation
report, then detailed routing. On P5 the functional session found one slew
violation, resized four cells for the 4 setup misses (WNS +2.0 ps on its
estimates), added seven hold buffers and marked 29 nets for new wires.

The detailed router, started on the routed database, then reported
496,460 violations at 30% of its first pass, once with every net's guides
kept and once with guides for the 29 nets alone. A run of the router on
the unchanged routed database stopped at 20% with DRT-1231 (no access
point on a receive-queue flop's SE pin). The round is therefore left out
of the chain to the final stage (``make LEVEL.eco`` runs it on its own),
and the misses above stay open.

4 Not checked
=============

The ``levels``, ``goals`` and ``faults`` checks have nothing to judge at
this level. The repair round was not carried to a routed database.
