=====================================================
T9: the top against the routed partition, to GDS
=====================================================

1 Run
=====

The top was rebuilt from placement with ``make kerikeri_ilb.route`` (8
threads) against the views of the routed partition (run P5), in place of
those of its clock stage, and with the top's clock nets held to M5 to M7.
Run T8's global route had left those layers nearly empty (M5 10%, M6 22%,
M7 3%, against M4 23%), while its routed ``core_clk`` network came out
about 300 ps slower than the clock stage's estimate.

2 Placement and clock tree
==========================

The stage logs give the following figures, at SS with placement
parasitics, against run T7.

=================================== ================ ================
Figure                              T7               T9
=================================== ================ ================
Partition view insertion (SS)       285.5 - 359.3 ps 280.5 - 345.3 ps
Setup WNS after placement           -22.4 ps         -48.3 ps
Balance buffers, gap to partitions  12, -0.3 ps      12, +10.9 ps
Hold buffers in the clock stage     3,364            298
Setup WNS after the clock stage     -33.7 ps         -21.3 ps
Hold WNS after the clock stage (FF) -19.4 ps         -31.4 ps
Area after the clock stage          90,531 um2       90,442 um2 (52%)
=================================== ================ ================

Scan stitched 7,272 top flops into 8 chains of 909, with 11 lockup
latches. The hold repair of the clock stage stopped with RSZ-0064 and left
-31.4 ps at FF for the routing stage.

3 Global route
==============

The global router cleared every overflow in 24 of its 30 congestion
iterations (41 minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2173824        439740           20.23%             0 /  0 /  0
   M3             3718935        471664           12.68%             0 /  0 /  0
   M4             3108128        737773           23.74%             0 /  0 /  0
   M5             3029479        321333           10.61%             0 /  0 /  0
   M6             2551497        551610           21.62%             0 /  0 /  0
   M7             2571359         64649            2.51%             0 /  0 /  0
   Total         17153222       2586769           15.08%             0 /  0 /  0

With no overflow left the router writes no congestion report. The map of
``make congestion-map`` needs the guides saved ahead of detailed routing,
which this run did not reach (section 7).

4 Timing at global route
========================

The global-route parasitics read, before any repair::

   5_global   WNS   -990.8 ps   TNS  -282725.0 ps

The launching registers of the worst path now sit 795 ps behind the clock
port, against 1,061 ps in T8, so the clock layers took back the clock
network's loss (section 6). The worst paths are still the long central nets. A
resequencer register drives 96 fF of wire directly (slew 2.4 ns), and the
resequencer's cells lie spread from x = 394 um to 862 um (5% to 95%), around
its SRAMs at 511 to 711 um, because the strip is filled evenly at 52%::

   u_resequencer_0.xfer_data[14]$_DFF_P_/QN   95.6 fF   886.7   210.5   1005.8
   _33146_/A1 (OAI21x1)                                 2397.2   789.6   1795.4
   ...
   slack (VIOLATED)                                                    -990.8

5 Repair on the routed estimates
================================

``repair_design`` on the global-route parasitics inserted 1,584 buffers in
755 nets for 762 slew and 22 capacitance violations, and left -838.5 ps.
The setup repair that followed ran for 40 minutes without finishing a pass
and then stopped the stage::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (861, 205) usage=65535 limit=3400

In run T8 the same repair had gained 46 ps in about 50 minutes. The routing
stage of the first full pass therefore leaves setup repair out on the
global-route estimates (``REPAIR_SETUP`` turns it back on), and keeps
``repair_design`` and the hold repair. A second copy of the stage, started from the same clock-stage database
with setup repair left out (4 threads), repeated the global route with
identical results (no overflow, -990.8 ps, 34 minutes) and the same
``repair_design``. The routing stage can now also start again from the
database that it saves ahead of the detailed router (``ROUTE_FROM=5_global``),
and bounds the detailed router to its first pass.

6 Hold repair on the routed estimates
=====================================

After ``repair_design`` the second copy's hold repair found 2,115
endpoints, the worst at the partitions' ``sel_valid`` inputs::

   [INFO RSZ-0046] Found 2115 endpoints with hold violations.
   0 |       0 |       0 |            0 |    +0.0% | -276.975 | -175656.641 | u_link_3/sel_valid

After the clock stage the worst hold miss had been -31.4 ps at FF. The
repair had printed no further pass after 85 minutes.

To separate the routed clock from the stage's own repairs, the clock-stage
database was routed globally once more in a session of its own, with the
same layers and adjustments but without the stage's fanout and slew
repairs, and the path into ``u_link_3/sel_valid`` was reported on
placement and on global-route parasitics:

============================================ =========== ============
Figure                                       Placement   Global route
============================================ =========== ============
``u_link_3/core_clk`` arrival, SS            476.6 ps    444.3 ps
Launching register ``sel_valid[3]`` CLK, SS  803.0 ps    790.9 ps
Hold slack at ``u_link_3/sel_valid``, FF     -24.4 ps    -0.6 ps
============================================ =========== ============

With the clock nets on M5 to M7 the routed ``core_clk`` network now agrees
with the clock stage's estimate within 35 ps. The -277 ps that the stage's
hold repair met at the same pin therefore comes from the stage's own
repairs ahead of it (998 fanout buffers before the global route, 1,584
slew buffers after it), not from the routed clock. Which of their buffers
moved the path was not traced.

7 Not reached
=============

The hold repair had not finished when this record was written, so run T9
has no ``5_global`` database, no detailed route, no GDS and no sign-off
run. No congestion map is therefore drawn from the top's guides. The
next pass takes the top's central logic first: its cells fill the strip
evenly, and its one-cycle nets across 400 um and more are what the
global-route parasitics miss by up to 1 ns.
