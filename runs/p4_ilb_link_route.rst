===================================================================
P4 and P5: scan chains stitched on the clock tree, partition routed
===================================================================

1 Run
=====

The partition ``ilb_link`` was rebuilt from synthesis with
``make ilb_link.route`` (8 threads) after the flow moved scan stitching
from placement to the clock stage. The chains are now stitched once the
trees stand, each tree's leaf buffers taken in a serpentine over their
centres and each leaf's flops in a nearest-neighbour walk, so that most
links join two flops on one leaf net. The placement stage no longer has
chains, and its slack no longer includes the scan links.

2 Results
=========

The figures below are from the stage logs (placement or global-route
parasitics), against run P2, which stitched by placement.

=============================== ================ ================
Figure                          P2               P4
=============================== ================ ================
Cells after synthesis           23,220           23,266
Setup WNS after placement (SS)  +31.6 ps         +152.0 ps
Area after placement            5,193 um2 (56%)  5,192 um2 (56%)
Scan flops, chains, lockups     9,781, 4, 5      9,781, 4, 5
Endpoints with hold misses      7,370            1,546
Hold buffers from CTS repair    12,140           2,803
Area after CTS                  6,601 um2 (71%)  5,925 um2 (64%)
Setup WNS after CTS (SS)        +31.6 ps         +14.3 ps
Hold WNS after CTS (SS / FF)    +14.8 / +0.2 ps  +14.2 / +9.6 ps
Global route overflow           0                0
Setup WNS at global route (SS)  -35.9 ps         -51.2 ps
Setup WNS after its repair (SS) +0.4 ps          +2.1 ps
=============================== ================ ================

The chains after the clock stage::

   chain  input        output         flops  lockups  trees  wire (um)
   0      scan_in[0]   scan_out[0]     2445        5      6     7651.6
   1      scan_in[1]   scan_out[1]     2446        0      1    11773.2
   2      scan_in[2]   scan_out[2]     2445        0      1    11581.7
   3      scan_in[3]   scan_out[3]     2445        0      1     9906.2

The clock trees after the clock stage, at the registers (ps):

========== ====== ========= ========= ========= ========
Clock      Corner Min       Max       Mean      Skew
========== ====== ========= ========= ========= ========
core_clk   SS     316.5     350.8     334.2     34.3
core_clk   FF     177.0     205.5     189.7     28.5
rx_clk_0-3 SS     103.9     119.8     106-111   2.6-11.8
rx_clk_0-3 FF     58.3      69.9      61-64     3.5-8.3
tx_clk     SS     117.5     128.6     121.7     11.2
tx_clk     FF     68.2      77.4      72.0      9.2
========== ====== ========= ========= ========= ========

3 Detailed routing
==================

The detailed router's passes read::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 1630 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 1059 violations.
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 54 violations.
       Completing 100% with 15 violations.
   [INFO DRT-0195] Start 5th guides tiles iteration.
       Completing 100% with 14 violations.
   [INFO DRT-0195] Start 6th guides tiles iteration.
       Completing 100% with 14 violations.
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
       Completing 20% with 14 violations.
       elapsed time = 00:16:18, memory = 16022.50 (MB).

The initial pass took 40 minutes and the first four repair passes about
50, 25, 20 and 30 minutes, in up to 16 GB. The last 14 violations did not
move in three further passes, and the seventh had reached only a fifth of
the die after 16 minutes, so the run was stopped there and nothing of its
detailed route was saved. The routing stage now stops the router after
its sixth pass, lists what is left in its report, and saves the database
before detailed routing, so that the last violations can be repaired on
it.

The rerun with that stage, run P5 (8 threads, in a build folder of its own, then
copied into the build with the stage's input stamp) followed the same
passes to the same 14 violations and ended after 2 hours 41 minutes::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   5_route    violations 14

All 14 are metal spacing on M2 to M4 in one spot of the receive queue
(x = 63 to 73 um, y = 41 to 46 um), where the roots of its gated clocks,
routed at double spacing, meet a core_clk delay net and the rails::

   violation type: Metal Spacing
     srcs: net:VDD net:clknet_0_u_rx.u_queue.g_port\[0\].g_entry\[7\].gated_clk
     bbox = (67.1840, 41.2560) - (67.2880, 41.2980) on Layer M4

4 Final stage
=============

``make ilb_link.final`` extracted the routed partition and wrote the GDS
(0 errors in the stream), and ``make views`` wrote the LEF and the six
timing views from the final database. The extracted figures::

   6_final    setup SS    -11.1 ps   hold SS      7.7 ps
   6_final    setup FF    220.7 ps   hold FF      3.3 ps
   Design area 6002 um^2 65% utilization.

========== ====== ========= ========= ========= ========
Clock      Corner Min       Max       Mean      Skew
========== ====== ========= ========= ========= ========
core_clk   SS     307.4     346.8     324.4     39.4
core_clk   FF     169.4     202.0     186.4     32.7
rx_clk_0-3 SS     99.4      120.4     102-110   4.0-15.0
rx_clk_0-3 FF     56.0      71.7      59-64     4.3-12.0
tx_clk     SS     100.1     112.0     104.4     11.9
tx_clk     FF     57.7      67.4      61.4      9.6
========== ====== ========= ========= ========= ========

The project's reserved-track check passed on the GDS (376 reserved M6
tracks, no shape of the partition on them). The picture in the README is
drawn from this run's final DEF.

5 Sign-off checks on the final database
========================================

``signoff run signoff/ilb_link.toml --only routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions``
(12 jobs, 9 minutes) on run P5 gave::

   N/A   antenna      the kit has no antenna rules
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       25 of 25 items passed
   FAIL  electrical   7 of 13 items passed
   FAIL  slack        32 of 36 items passed
   FAIL  sdc          26 of 28 items passed
   FAIL  routing      3 of 8 items passed

The misses, each listed in ``signoff/pending``:

* routing: 6 rule violations, the router's own in the receive queue and
  one M3 spacing to VSS elsewhere, among them one M3 short between a gated
  clock root and a ``core_clk`` delay net.
* slack: setup in ``func`` at SS -11.1 ps (4 endpoints, 32.7 ps in all);
  hold in ``shift`` -364 ps at SS, -267 ps at TT and -220 ps at FF (285
  endpoints), from the scan inputs and the other input ports, because
  the flow repairs hold in ``func`` only.
* electrical: 38 pins over the 320 ps slew limit at SS (worst 787 ps).
* sdc: the shift constraints set the port delays against the clock source,
  which reads -435 ps to 1,565 ps against the mean ``scan_clk`` arrival,
  where 0 to 2 ns is asked for.

A second run, ``--only drc,lvs,power,ir,placement,grid`` (12 jobs, 12
minutes), gave::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: clknet_0_u_rx.u_queue.g_port[1].g_entry[11].gated_clk to delaynet_8_core_clk
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 120 windows; --seed draws others
   PASS  power        9 of 9 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.40443 % (at most 0.6), drop/VSS 0.31986 %
   figures: power_mw=15.41

The LVS short is the same M3 short that routing reports.

6 Not checked
=============

The routing, slew and setup misses are for an ECO on the routed database,
the shift-mode hold for a hold repair in ``shift`` in the flow, and the
shift port delays for the shift constraints. The function and logic checks
were run on the clock-stage database only (section 2 of the README), and
the top was not built against these views.
