=====================================================================
T37: the four repair rounds on the routed top, its final stage and S20
=====================================================================

1 Runs
======

All runs below were made on one machine in one session, at 12 threads,
on T34's routing stage (run record T34), with the flow files of commit
7ad441f, which equal those of e315505. Each round and the final stage ran
directly by OpenROAD in the build folder, in the order and with the
settings of the make chain (``5_route.spef``, ``5_eco_func``,
``5_eco_shift``, ``5_eco_hold``, ``5_eco``, ``6_final``), so T37's stages
were not made through ``make`` in one run.

=== ============================================================================
Run What it did
=== ============================================================================
T37 The extraction of T34's routed database and the four repair rounds:
    ``func``, ``shift``, the ``shift`` hold round on routed parasitics and
    ``func`` again; then the final stage and the merged GDS.
S18 Sign-off's slack and electrical checks on T37's first ``func`` round
    (``signoff run signoff/kerikeri_ilb.toml --only slack,electrical -D
    stage=5_eco_func -j 3``), not recorded.
S19 Sign-off's clocks check on the same database (``--only clocks``,
    ``-j 3``), beside the rounds.
S20 The whole sign-off of the top on T37's final database
    (``signoff run signoff/kerikeri_ilb.toml --record -j 12``), recorded
    in ``runs/signoff.csv``.
=== ============================================================================

2 The rounds
============

This is the first time that the chain of repair rounds ran through at the
top. Each round's own figures, before its repairs and after its route,
from its parasitics (flow figures, not sign-off's):

========================= ============ ============ ============ ============
Round                     ``func``     ``shift``    hold         ``func``
========================= ============ ============ ============ ============
time                      55 min 17 s  49 min 26 s  37 min 17 s  45 min 22 s
peak memory               25.3 GB      25.6 GB      24.3 GB      40.4 GB
setup ``func`` SS before  -62.8 ps     --           --           -190.3 ps
hold ``func`` FF before   -137.7 ps    --           --           +2.6 ps
hold ``shift`` SS before  --           -710.5 ps    -125.1 ps    --
region balance buffers    6            --           --           5
delay buffers, scan leg   --           31           3            --
hold buffers              4            1,054        75           536
nets routed again         6,123        2,310        347          1,377
router passes, first-last 7,154-193    3,657-66     632-11       2,301-51
setup ``func`` SS after   -54.7 ps     --           --           -60.8 ps
hold ``func`` SS after    +2.1 ps      --           --           +5.6 ps
hold ``func`` FF after    -30.1 ps     --           --           -5.2 ps
hold ``shift`` SS after   --           -125.1 ps    -125.3 ps    --
hold ``shift`` FF after   --           -95.2 ps     -95.4 ps     --
slews over the limit      49           38           19           23
========================= ============ ============ ============ ============

The extraction of the routed database took 1 min 18 s. The four rounds
took 3 h 7 min together; the detailed router is most of each (38 min 45 s
of the first).

2.1 The region balance on routed parasitics
-------------------------------------------

The first ``func`` round balanced the top's register regions again on the
routed parasitics before its repairs (``flow/kerikeri_ilb/rebalance.tcl``,
called from the round). On T34's routed wires the central region's
registers lay at 727.0 ps at SS, 100 ps before the latest region (827.8 ps),
although they met it on the global routes. Four buffers went in front of
its root and two in front of region 6's. That took the ``func`` hold at FF
from -137.7 to -85.2 ps before the hold repair, which ended at -33.4 ps
with four buffers. A probe on the round's result (its own parasitics)
gives the regions' registers at SS and FF:

====== ========= ==================== ====================
Region Registers SS mean (min-max)    FF mean (min-max)
====== ========= ==================== ====================
2      800       828.0 (813.4-840.7)  533.4 (518.8-544.1)
3      1,489     817.2 (774.8-860.5)  534.3 (491.9-574.5)
4      2,269     833.7 (788.9-883.3)  499.1 (453.7-546.1)
5      2,207     816.4 (788.7-852.4)  527.0 (498.8-561.9)
6      532       848.2 (839.6-860.6)  533.0 (525.7-541.5)
====== ========= ==================== ====================

The means meet within 32 ps at SS. The central region (4) still runs 30 ps
early at FF, and inside it the registers spread 94 ps at SS: its root
buffer drives 32 tree buffers (125 fF), whose inputs are reached 707 to
790 ps at SS, the northern ones last. The routed partition pins lie at
410.6 to 499.0 ps at SS (T34's global routes: 356.5 to 380.1 ps).

The last ``func`` round balanced again (target 844.9 ps, five buffers),
since each round measures anew on its input's parasitics and can only
delay a region; the target rose by 17 ps from the first round.

2.2 The ``shift`` rounds
------------------------

The ``shift`` round's repair with ``scan_mode`` free buffered the
``scan_mode`` net of the partitions' scan clock gates (4.0 ns of slew in
S18, 412 ps after the round). Its delay chain on the ``reg_clock`` tree's
scan leg took 31 buffers and brought that tree's mean ``scan_clk``
arrival from 719.9 ps before the ``core_clock`` tree's to 3.1 ps after it.
The hold repair then took the worst ``shift`` hold from -207.7 ps (the
``access_address`` registers) to -123.9 ps with 1,054 buffers, and stopped
at the partitions' ``rx_data`` inputs (``u_link_2/rx_data_2[12]``): those
nets run from the die's south edge straight into the partitions, with no
row between port and pin, so the repair has nowhere to put a buffer. The
hold round on the routed result changed nothing there (-125.3 ps, 75
buffers elsewhere).

2.3 ``shift`` hold against ``func`` setup
-----------------------------------------

The last ``func`` round started at -190.3 ps of ``func`` setup, on
``scan_in[2]`` to ``u_reg_port.wdata_q[7]/SI``, the head of a chain, where
the ``shift`` round had put four hold buffers. In ``func`` the scan inputs
are budgeted on ``core_clk`` (input delay at the registers' mean arrival
plus 100 ps), and a chain head on ``reg_clk`` falls under the 1 ns bound
of the ``core_clk`` to ``reg_clk`` crossing, which ignores clock latency
but not the 941.6 ps of that input delay: about 60 ps remain for the
port's net. In ``shift`` the same path needs its hold buffers. The round
sped the buffers up (SLVT, wider), which left -60.8 ps in ``func`` and
works against the ``shift`` hold again. The two modes' constraints on the
chain heads disagree; the bound of a tester-held port into a ``reg_clk``
chain head in ``func`` needs its own derivation before the next build.

2.4 Router results
------------------

Each round routes only its changed nets and holds every other net as
special wiring. The ``func`` rounds end with shorts on M2 between a net
that they routed and one that they held, all in the strip's centre (x =
550 to 750 um, y = 80 to 150 um), where the central region and the
selector sit: 172 of 193 after the first round, all 51 after the last.
Each round routes the nets of its input's violations again, which took
them to 11 after the hold round, but the last ``func`` round's 536 hold
buffers in the same area brought 51 back.

3 Final stage and S20
=====================

The final stage took 3 min and the merged GDS 1 min. S20, the whole
sign-off on it (``-j 12``, 1 h 13 min of checks, the clocks check last),
is recorded in ``runs/signoff.csv``::

   SIGNOFF FAIL kerikeri_ilb (not signed off): 21 passed; failed: routing,
   levels; open: ir, drc, lvs, slack, clocks, electrical

Routing failed because no pending row listed it when S20 ran: S16 had
found T34's routing stage clean. The row was written after S20 with its
figure. ``levels`` fails because no sign-off run of the partition has
judged its GDS in this build folder (the partition's last whole run is S9
on P10). The checks that pass include lock, design, size, bench,
structure, grid, coverage, crossings, placement, equiv, macros, gatesim,
parasitics, power, corners, mutants, rtl, exceptions, constrained, sdc
and goals.

============ ================================== ==============================
Check        S20 on T37                         S3 on T10 (older RTL)
============ ================================== ==============================
slack        setup -70.5 ps (func, SS; a scan   setup -1,113.7 ps; hold
             chain head, section 2.3); hold     -339.6 ps (FF), -705.1 ps
             -5.2 ps (func, FF, 1 endpoint),    and output hold -802.5 ps
             -118.5 ps (shift, SS, 514 rx_data  (shift)
             inputs); output setup and hold
             met
electrical   23 slews over 320 ps (worst        2,596 slews, 66 capacitance,
             366 ps), no capacitance miss,      1,066 ports
             1,064 ports without a buffer
clocks       port skew on core_clk 55.7 ps      187 ps, 646 ps, 801 ps
             (TT), 66.0 ps (FF), met at SS;
             scan_clk port skew and clock slew
             (28.3 ps) met
routing      1,514 rule violations (1,130       2,810, 281 shorts
             corner spacing, 52 shorts), all in
             the strip's centre
drc          1,155 in 415 windows               438
lvs          45 shorts, signal nets only        150, VDD and VSS among them
ir           1.80% VDD, 1.92% VSS, at the       6.24%, 5.76%
             central region's root tree buffer
============ ================================== ==============================

The project's reports on T37's final database with P12's partition:

- clock report (flat, routed): ``core_clk`` insertion up to 904.9 ps at
  SS (top registers 796.5 to 904.9 ps, partitions 720.4 to 858.3 ps),
  skew across the hierarchy 184.5 ps at SS and 148.2 ps at FF, 50.4 ps
  inside each partition; lane clocks 123.5 ps insertion and 12.1 ps skew
  at most. FAIL (insertion, hierarchy skew).
- Gray report: worst delay 327.9 ps and spread 51.4 ps at SS, 24.8 ps at
  FF. PASS; the transmit FIFO pointers' spread of 113.2 ps seen on T10 is
  gone.
- flat timing: setup -58.5 ps (func, SS); hold -41.6 ps (func, SS),
  -26.3 ps (func, FF), -81.2 ps (shift, SS); every ``rx_data`` input met
  at FF (+31.6 ps worst). FAIL. Its first run read -843.4 ps of setup and
  -736.9 ps of hold on port paths, because ``scripts/reports/report_design.tcl``
  read the SDC before the clocks were propagated, so every port budget
  counted from the ideal edge; it now sets the clocks propagated first,
  and the figures above are from the run after that fix.
- utilization (top start 51.9%, current 53.2%), SLVT share (0.2%
  partition, 0.5% top, 0.2% overall) and the reserved M6 tracks in the
  top's GDS (3,402 spans, none used): PASS.

The merged GDS of T37's final stage (whole block, partitions and SRAMs),
drawn by ``scripts/layout_picture.py``, is the README's picture. Its DEF,
M1 to M7 with the partitions as their abstract:

.. image:: images/t37_final.png
   :width: 100%

4 T38: a full detailed route of the last round
==============================================

T38 took the last ``func`` round's database, destroyed every signal
wire, kept the guides, and ran the detailed router from them (a scratch
script, not in the flow; 6 threads beside S20, so its time is not
comparable). Its seven passes left 19,133; 3,093; 2,083; 46; 1; 1 and 0
violations, in 1 h 38 min, peak 20.0 GB. T34's routing stage, from the
global routes, had also ended clean, so the crowd in the centre is not
what stops the router: the rounds' holding of every other net as fixed
wiring is. T38 was not extracted, timed or judged by sign-off in this
session. A final detailed route of this kind, at 12 threads, is the next
means for the top's routing, drc and lvs misses, in the chain between the
last round and the final stage.

5 Times
=======

At 12 threads: extraction 1 min 18 s, the four rounds 3 h 7 min, final
stage and GDS 4 min, S20 1 h 13 min (beside T38 and the reports). With
the partition's 1 h 20 min to its views and the top's 1 h 18 min to its
routed database (T29), a whole ``make signoff`` now needs about 7 h, so
it still does not fit one session; the rounds' routers are the largest
part.

6 Not run
=========

T37's stages were run directly by OpenROAD, not through ``make`` in one
run. The partition was not signed off again (its last whole run is S9 on
P10). T38 was not extracted, timed or signed off. The spine with double
spacing at the default width (prepared as a routing-stage change) was not
run. The scan shift flush and the four-state check were not rerun on T37.
No hand-off views were built from T37, and no release was made.
