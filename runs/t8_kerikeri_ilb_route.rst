==============================================
T8: global route of the top without overflow
==============================================

1 Run
=====

The routing stage of ``make kerikeri_ilb.route`` (6 threads) took the
clock-stage database of run T7, built a fanout tree for ``scan_en`` and
the other high-fanout nets (998 buffers in 389 nets), and ran the global
router with 30 congestion iterations, keeping any overflow that they left.
The partition was represented by its views from its own clock stage (run
P4).

2 Global route
==============

Against run T4, the egress buffers' ``out_ready`` no longer fans out to
256 enables, the SRAM clock pins hang one buffer above the nearest leaf,
and the lockup latches stand beside their drivers. The clock stage of T7
added 3,364 hold buffers in its two repairs, against 7,003 in T4. The global router cleared every overflow within its congestion
iterations (53 minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2173749        432115           19.88%             0 /  0 /  0
   M3             3718935        455609           12.25%             0 /  0 /  0
   M4             3108128        730250           23.49%             0 /  0 /  0
   M5             3029479        314675           10.39%             0 /  0 /  0
   M6             2551497        551872           21.63%             0 /  0 /  0
   M7             2571359         69878            2.72%             0 /  0 /  0
   Total         17153147       2554399           14.89%             0 /  0 /  0

With no overflow left the router writes no congestion report, so there is
no congestion map for this run. Run T4's map showed the remaining overflow
(32,856) where the channels met the central logic.

3 Timing at global route
========================

The global-route parasitics read, before the stage's own repair::

   5_global   WNS   -778.7 ps   TNS  -279986.4 ps

The worst paths are the register block's reads of per-link status across
the strip (``reg_clk`` to ``core_clk``, bounded by a 1 ns maximum delay),
where the routed wires are far longer than placement estimated and a
BUFx3 drives 76 fF with a 942 ps slew::

   place17086/Y (BUFx3_ASAP7_75t_L)        75.7 fF  206.0   59.9   871.3
   _39344_/C (OR3x1_ASAP7_75t_L)                    942.0  317.0  1188.3
   access_rdata[13]$_SDFFE_PN0P_/D                                1409.9
   slack (VIOLATED)                                               -439.5

4 Not checked
=============

The stage's repair on the routed estimates, its detailed routing and
everything after them had not finished when this record was written.
