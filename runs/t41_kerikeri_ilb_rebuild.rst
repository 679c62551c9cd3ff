==========================================================================
T40 and T41: the top rebuilt with guides-only repair rounds; S24
==========================================================================

1 Runs
======

All runs below were made through ``make`` from an empty build folder on a
new machine, the top at 12 threads, on partition P14 (run record P14).

=== ============================================================================
Run What it did
=== ============================================================================
T40 ``make kerikeri_ilb.final THREADS=12`` with the flow of commit e270f60:
    synthesis to the routing stage, then the four repair rounds with
    ``ECO_ROUTE=guides`` (no detailed route in any round), each round after
    the first on its input's merged parasitics, written by the round before
    it. Stopped in its full route: the merge had left most unwired nets
    without parasitics (section 2).
T41 The same chain from the routing stage's extraction on, with the flow of
    commit da06503 (the merge in a session of its own before each round),
    through the full route and the final stage.
S24 The whole sign-off of the top on T41's final database
    (``signoff run signoff/kerikeri_ilb.toml --record -j 14``), recorded in
    ``runs/signoff.csv``.
=== ============================================================================

The partition's chain is built from its own stamps; its repair rounds'
script (``flow/lib/eco.tcl``) changed after P14 only on the guides path,
which the partition does not take, so T41 was run with
``-o build/ilb_link/5_eco.sum`` to keep P14 as built.

2 The merge of a guides round's parasitics
==========================================

A round with ``ECO_ROUTE=guides`` saves the nets that it changed with
their global routes and no wires. The round after it has to time those nets
on their global routes and the rest on their extraction. Reading a second
SPEF file drops the first, so ``flow/lib/spef_merge.py`` copies the global
route estimates of the unwired nets into the extraction.

- In T40 the merge ran at the end of each round, in the round's own
  session. The estimate there wrote only the nets that the round itself had
  changed: 7,151 of 7,618 unwired nets after the first ``func`` round, then
  1,388 of 8,948, 1,532 of 10,196 and 504 of 10,599. The others were timed
  with no wire in the next round. ``spef_merge.py`` now fails on such a net
  (seen failing on T40's last round, and passing on an estimate made in a
  fresh session, which covered all 7,618 of the first round's).
- T41's first start estimated and merged at the start of the next round,
  in the same session as its repairs; the repair then stopped with
  ``EST-0104 inconsistent parasitics state``. The merge now runs in a
  session of its own (``ECO_MODE=merge``) before each round after the
  first.

The report at the end of each guides round reads global-route estimates
for every net (for example setup -283.1 ps and hold -325.9 ps at SS after
T41's first ``func`` round), which disagree with the merged figures that
the next round reads at its start; only the merged and the final stage's
figures below are used.

3 T41 figures
=============

The flow's own figures (the routing stage's extraction for the first
round, the merged parasitics before the others, the final stage's
extraction):

============================== ============ ============ ============ ============
Before the round               ``func``     ``shift``    hold         ``func``
============================== ============ ============ ============ ============
setup ``func`` SS              -90.9 ps     --           --           -111.2 ps
hold ``func`` SS               -62.4 ps     --           --           +7.3 ps
hold ``func`` FF               -137.8 ps    --           --           -2.9 ps
hold ``shift`` SS              --           -735.1 ps    -97.3 ps     --
hold ``shift`` FF              --           -461.3 ps    -63.8 ps     --
nets left to the full route    7,617        1,361        --           --
============================== ============ ============ ============ ============

The first ``func`` round split the first clock buffers of regions 4 and 5
(32 loads each, 16 moved to a twin) and balanced the regions on the routed
parasitics: region 4's 2,285 registers lay at 683.5 ps at SS against a
target of 832.9 ps and took seven 20 ps buffers. The ``shift`` round's
delay chain on the ``reg_clock`` tree's scan leg took 31 buffers and the
gap to the ``core_clock`` tree from 729.1 to 6.8 ps.

The full route destroyed 47,637 wires and routed the last round's database
from its guides in six passes: 21,171; 3,641; 2,445; 127; 29 and 0
violations, in 30 min 54 s, peak 21.8 GB. The final stage then read setup
-50.2 ps at SS (TNS -2,297.5 ps), hold +2.9 ps at SS and -16.9 ps at FF in
``func`` (T38, with T37's routed rounds and the same full route: -55.0 ps,
-2.8 ps and -7.2 ps).

.. image:: images/t41_final.png
   :width: 100%

The picture is the final stage's view of the merged GDS.

4 S24 and S25
=============

S24 read SIGNOFF FAIL: 22 checks pass, ``levels`` among them now that the
partition's run in the same build folder (S23) passes; routing, drc and lvs
failed only because their pending rows had gone stale (0 rule violations,
drc clean in the 415 windows drawn, lvs clean), so the three rows are
removed; slack, clocks, electrical and ir are open:

====================== ==================================================== =====================
Check                  S24 on T41                                           S21 on T38
====================== ==================================================== =====================
setup ``func`` SS      -50.2 ps, 59 endpoints (``u_selector.dispatch_valid_q`` -69.1 ps
                       to ``u_selector.order``)
output setup SS        -5.8 ps (``out0_flit[204]``)                         -7.0 ps
hold ``func`` FF, TT   -26.9 ps (68 endpoints), -9.8 ps                     -7.2 ps at FF
hold ``shift`` SS, FF  -73.3 ps (392 endpoints), -63.2 ps, ``rx_data``      -118.0, -87.5 ps
port skew ``core_clk`` 50.9 ps at FF (42 of 1,971), met at SS and TT        51.1 (TT), 61.6 (FF)
slews over 320 ps      35 at SS (worst 377.9 ps), 6 at TT and FF            36, 4, 4
port buffers           1,064 lane ports without one                         1,064
IR drop                2.13% VDD at u_link_4, 1.79% VSS at u_link_1         1.80%, 1.91%
====================== ==================================================== =====================

The worst ``func`` hold is ``scan_in[6]`` into
``u_resequencer_1.head_slot_q[1][1]/SI``: the port's budget is counted
from a region 2 register's clock (486.8 ps at FF), and the chain head sits
in region 5 behind the split root, clocked at 577.2 ps; three hold buffers
stand on the path. The ``shift`` hold at ``rx_data`` fell from -118.0 to
-73.3 ps; its cause is unchanged (run record T38, section 2).

S25 repeated the whole run on the same database with the stale rows
removed (``-j 14``, 45 min) and reads SIGNOFF OPEN (not signed off): 25
checks pass, routing, drc, lvs and levels among them; slack, clocks,
electrical and ir are open with S24's figures. The IR sum report on S23
and S25 reads 2.53% on VDD and 2.20% on VSS against 2%.

The project's reports on T41 and P14 (``make reports.flat_timing
reports.clock_report reports.gray_report reports.vt_share
reports.utilization reports.reserved_tracks THREADS=4``, beside S24):

- flat timing: setup -85.6 ps (``func``, SS); hold -63.7 ps (``func``, SS),
  -72.8 ps (``func``, FF), -57.2 ps (``shift``, SS), -59.8 ps (``shift``,
  FF); ``rx_data`` hold at FF met on all 512 bits (worst +31.4 ps). FAIL.
- clock report: ``core_clk`` insertion up to 914.9 ps at SS, skew across
  the hierarchy 183.8 ps at SS and 146.1 ps at FF; 49.5 ps inside each
  partition at SS; lane clocks 123.6 ps or less. FAIL.
- Gray report: 328.4 ps worst delay, 51.8 ps worst spread at SS. PASS.
- SLVT share 0.2%, 0.6% and 0.2% overall; utilization 54.2% and 51.9% at
  the start; reserved tracks: 3,402 spans, none used. PASS.

The scan shift simulations and the four-state check were not run on T41.

5 Times
=======

From an empty build folder (P14 at 6 threads, the top at 12):

=============================================== ===========
Stage                                           Time
=============================================== ===========
partition, synthesis to its views (P14)         about 66 min
top, synthesis to the clock tree                8 min
top, routing stage (detailed route 29.5 min)    37 min
top, extraction, four rounds and three merges   about 20 min
top, full route of the last round               31 min
top, final stage and merged GDS                 2 min
partition sign-off (S23, ``-j 3``)              25 min
=============================================== ===========

With the routers out of the rounds, the chain from an empty folder to the
top's final database takes about 2 h 45 min, against about 7 h before
(run record T37, section 5), and a whole ``make signoff`` fits in one
session.
