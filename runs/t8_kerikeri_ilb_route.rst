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

4 Repair on the routed estimates
================================

The stage's setup repair on the global-route parasitics ended at::

   final |      37 |    2124 |      206 |     10 |    70 |    +0.0% | -732.802 |  -223936.1 |  -391897.1 |   1591 | u_resequencer_0.g_bank\[3\].u_sram.u_macro/
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2459 endpoints with hold violations.

The worst paths end at the SRAM write inputs and the resequencers' input
registers. Two causes stand out in the report of the global route. The
top's ``core_clk`` network is far slower with routed parasitics than the
clock stage estimated with M5's values: the launching registers sit 1,061
ps and the SRAM clock pins 992 ps behind the port at SS, against about
735 ps estimated. And nets of the central registers were routed long,
with a BUFx3 driving 94 fF into a wire of 807 ps::

   u_resequencer_0.xfer_data[406]$_DFF_P_/QN (SDFHx1)          71.1  1132.4
   place20763/Y (BUFx3_ASAP7_75t_L)          93.8 fF           56.3  1188.9
   _32468_/B2 (OAI22x1_ASAP7_75t_L)                 2411.1    807.3  1996.2
   ... seven hold buffers from the clock stage ...
   u_resequencer_0.g_bank[2].u_sram.u_macro/wdata_in[22]                2675.6
   slack (VIOLATED)                                                     -655.0

The next pass needs the clock nets of the top routed on the upper layers
with a non-default rule, so that the routed clock matches the estimate,
and a look at where the global router sent the central nets.

5 Not checked
=============

The stage's hold repair, its detailed route and everything after them had
not finished when this record was written.
