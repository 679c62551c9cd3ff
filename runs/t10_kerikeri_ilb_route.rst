=====================================================
T10: the top routed to GDS, first full pass
=====================================================

1 Run
=====

Run T10 takes the top's clock-stage database of run T9 as it stands (the
same ``4_cts.odb``, built at commit 478a244 against the partition's final
views of run P5) through the routing stage of commit 34f6ce4, then the
final stage, the stream to GDS and the whole sign-off. The routing stage
ran in one session at 14 threads (``flow/lib/route.tcl`` with the top's
``flow/kerikeri_ilb/route.tcl``), the final stage by ``make THREADS=14
kerikeri_ilb.final``.

Against run T9 the routing stage changed in two ways:

- No repair on the global-route estimates. In T9 ``repair_design`` there
  took 48 minutes, and the hold repair after it had not finished after 85
  minutes. ``REPAIR_ROUTED=1`` turns both back on.
- The detailed router runs passes 0 and 1 (``-droute_end_iter 1``,
  ``DR_END_ITER``) and stops there, whatever it leaves.

The fanout repair ahead of the global route (the ``scan_en`` tree, 1,027
buffers in 402 nets) and the filler cells ahead of the detailed router
stay as in T9.

2 Global route and congestion map
=================================

The global route repeated T9's exactly: no overflow on M2 to M7 after 24
of its 30 congestion iterations (R8), 1,648,402 um of wire, 56,103 nets,
in 44 minutes 29 seconds (the router runs on one thread). The picture is
``make congestion-map`` on the saved ``5_global.odb``: track usage per
5 um tile, one panel per layer from M2 (top) to M7 (bottom), dark blue
empty, red full, white over capacity.

.. image:: images/t10_congestion.png

::

   congestion_map: 630980 guides in 243 x 33 tiles of 5.0 um
   congestion_picture: panels M2, M3, M4, M5, M6, M7 from the top;
     peak M2 0.88, M3 1.03, M4 1.05, M5 0.88, M6 0.93, M7 0.55

The strip is busy only in its middle third, over the two groups of SRAMs
and around them, where M3 and M4 reach their capacity in a few tiles. The
partitions' area (the lower part of each panel) carries only the long
vertical runs to the partition pins and the M7 crossings.

3 Timing on the global-route estimates
======================================

Without repair, as the routing stage reported it::

   5_global   WNS   -990.8 ps   TNS  -282725.0 ps
   5_global   hold SS   -195.5 ps
   5_global   hold FF   -277.0 ps

These are T9's figures before its repairs: the -277 ps of hold at FF
that T9's hold repair met was already there before ``repair_design`` on
the global-route estimates, so it comes from the fanout repair ahead of
the global route or from the global route itself, not from the slew
repair. A session of its own on the clock-stage database with placement
parasitics showed the fanout repair leaving the hold at ``u_link_3/sel_valid``
unchanged (-24.4 ps at FF before and after).

4 Detailed route
================

=========== ============ ============ ===============
Pass        Time         Violations   Peak memory
=========== ============ ============ ===============
0           23 min 35 s  21,266       33.8 GB
1           33 min 17 s  3,180        35.9 GB
=========== ============ ============ ===============

Of the 3,180 violations left, 1,339 are end-of-line keep-outs, 674 metal
spacing, 319 end-of-line spacing, 297 shorts and 173 cut spacing. They lie
where the congestion map is full: 3,010 of them between x = 400 and
800 um, around the SRAMs, and 2,661 in the strip's lower 40 um (y = 80 to
120 um), next to the partition row.

5 Layout
========

.. image:: images/t10_layout.png

M4 to M7 of the routed top (``scripts/layout_picture.py`` on
``6_final.def``, 1,211 x 164 um; the partitions appear as their abstract,
without their own metal). The strip's wiring is densest over the SRAM
block in the middle.

6 Final timing (flow)
=====================

The final stage's own report, on OpenRCX parasitics of the routed top with
the partitions' timing views::

   6_final    setup SS  -1113.7 ps   hold SS   -273.4 ps
   6_final    setup FF   -721.4 ps   hold FF   -339.6 ps
   6_final tree core_clk   SS   7246 registers  443.5 - 1111.8 ps  mean 753.3  spread 668.4
   6_final tree core_clk   FF   7246 registers  309.2 -  796.2 ps  mean 478.3  spread 487.0

The worst setup paths are the register block's read path from
``access_address`` (``reg_clk``) into ``access_rdata`` (a ``set_max_delay``
of 1 ns), -543.2 ps, across a 92 fF wire with 426 ps of wire delay. The
worst hold path at FF ends at a partition input: ``sel_data[287]`` is
launched at 399.1 ps and ``u_link_2/core_clk`` is reached at 660.1 ps
(section 9).

7 The project's reports on both final databases
================================================

``make reports`` ran its parts on P5's and T10's final databases
(``build/reports``). Excerpts:

Flat timing (both netlists, each level's OpenRCX parasitics)::

   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS    status
   func   SS      -1113.7    -739223.0  -720.3    -675295.5   MISS
   func   FF      -727.3     -214618.3  -547.1    -582570.5   MISS
   shift  SS      -39.6      -717.4     -1508.8   -1862672.4  MISS
   shift  FF      272.6      0.0        -1139.1   -1402730.5  MISS

Hold at FF on every ``rx_data`` input (R10) is met: all 32 ports of 16 bits,
worst +13.1 ps (``rx_data_15[2]``).

Clock report, ``core_clk`` at SS (flops of each group, earliest, latest,
skew, in ps)::

   core_clk   hierarchy  79814  648.1   1232.8  584.8   MISS
   core_clk   top        7222   648.1   1008.3  360.2   MISS
   core_clk   u_link_0   9074   1119.6  1161.8  42.2    MISS (insertion)
   core_clk   u_link_3   9074   1190.7  1232.8  42.2    MISS (insertion)
   core_clk   u_link_4   9074   814.6   856.7   42.2    MISS (insertion)
   core_clk   u_link_7   9074   836.7   878.9   42.2    MISS (insertion)

The lane clocks meet their limits in every instance (``rx_clk`` 130.8 ps
and ``tx_clk`` 127.1 ps at most, skew 12.8 ps at most).

Gray report: the ten buses of every instance reach their first
synchronizer within 254.8 ps; the eight lane buffers' pointers spread
71.6 ps at most, and the transmit FIFO's spread 113.2 ps (``rd_gray``) and
108.2 ps (``wr_gray``) at SS, against 100 ps, in every instance.

The four-state check (no unknown control output after reset), the SLVT
share (0.3% partition, 0.6% top, 0.3% overall), the reserved M6 tracks on
both GDS files (376 tracks over each of the eight instances, none used)
and the scan shift flush of both routed netlists (8 chains of 10,690 flops
through the top and the partitions) pass. Utilization fails on the top's
start figure as before (50.5% against 52%; 51.5% final).

``make handoff`` then built the hand-off from P5's and T10's final
databases: 27 views (GDS, LEF, the partition's six Liberty views, netlists
with and without supply pins, SPEF at SS, TT and FF, and each mode's SDC as
written and as resolved on the layout), listed with their checksums in
``build/handoff/MANIFEST.txt``.

8 Sign-off runs S2 and S3
=========================

``signoff run signoff/kerikeri_ilb.toml --record -j 10`` on T10's final
database (99 minutes, most of it in drc and routing), in ``func`` and
``shift``, recorded in ``runs/signoff.csv``::

   SIGNOFF FAIL kerikeri_ilb (not signed off): 21 passed; failed: routing,
   ir, drc, lvs, slack, clocks, electrical; open: levels

The run started before the top's misses were listed in
``signoff/pending``, so each failed check read FAIL rather than OPEN.
With every one listed there with its figure, the same command ran again
on the same database as run S3 (``--out build/signoff/kerikeri_ilb_s3``,
-j 12, 82 minutes)::

   SIGNOFF OPEN kerikeri_ilb (not signed off): 21 passed; open: routing,
   ir, drc, lvs, slack, clocks, electrical, levels

Its figures equal S2's, but for the RTL simulation's run time;
``runs/signoff.csv`` keeps one row per design and figure, so S3 left it
as S2 wrote it. ``levels`` is open because
the partition's run S1 is OPEN. The checks that pass include bench,
coverage, mutants, equiv, gatesim, crossings, structure, grid, macros,
power (261.5 mW, 207.8 mW of it in the macros: partitions and SRAMs), sdc and
exceptions. The failing checks, in brief:

============ =============================================================
Check        Figure
============ =============================================================
slack        setup -1,113.7 ps (``func``, SS); hold -339.6 ps (``func``,
             FF), -705.1 ps and output hold -802.5 ps (``shift``, SS)
electrical   2,596 slews over 320 ps (worst 21.5 ns on a tie net), 66 pins
             over the capacitance limit, 1,066 lane ports without a port
             buffer of the top
clocks       port skew 187 ps on ``core_clk`` (SS), 646 ps on ``scan_clk``;
             801 ps clock slew on the lockup latches
routing      2,810 rule violations, 281 shorts
drc          438 deck violations
lvs          150 shorts, VDD and VSS among them
ir           6.24% on VDD, 5.76% on VSS, against 1.4%
============ =============================================================

In ``shift`` the top sees each partition through its functional timing
view, since sign-off takes one view per corner for a hardened block; the
project's flat timing (section 7) times ``shift`` with both netlists and
also misses hold there.

9 Causes found
==============

The spine. The flat clock report puts ``u_link_0`` to ``u_link_3`` about
350 ps behind ``u_link_4`` to ``u_link_7``. A session on the final database
with the SS parasitics traced the clock to ``u_link_2``::

   core_clk_spine_6/Y (BUFx12f)      38.1 fF    61.0   131.7
   max_length25554/Y (BUFx12f, SLVT) 80.3 fF    25.2   156.8
   wire25551/Y (BUFx12f, SLVT)       27.3 fF   378.6   535.4
   wire25550/Y (BUFx16f, SLVT)       36.1 fF    59.8   595.1
   core_clk_spine_2/Y (BUFx12f)      21.7 fF    89.0   684.1
   max_length25547/Y (BUFx16f, SLVT) 40.5 fF    25.1   709.3
   core_clk_spine_1/Y (BUFx12f)      52.4 fF   104.8   814.0
   u_link_2/core_clk                                   839.8

against 472.4 ps at ``u_link_5``. The net that ``max_length25554`` drives,
one of the repeaters that the clock stage's repair put into the west
branch, carries 80 fF routed where the clock stage estimated 15 fF. Its two pins
stand 84 um apart at y = 85 um (x = 521 and 605 um), but its global-route
guides in ``5_global.odb`` span x = 454 to 605 um and y = 3 to 123 um, with
208 um of guide on M4 and 235 um on M5: the global router took it down the
channel between ``u_link_3`` and ``u_link_4``, along the core margin below
the partitions and up the channel between ``u_link_2`` and ``u_link_3``,
around the crowded middle of the strip. The spine's other nets
keep to their straight run (guides 72 to 149 um, mostly on M6). Every hold miss at the partitions' inputs
follows from it (``sel_data`` launched at 399 ps, ``u_link_2/core_clk`` at
660 ps at FF).

The top's register tree. Its 7,222 registers spread 360 ps at SS routed.
At the clock stage the registers alone reached 654 to 988 ps and the
lockup latches up to 1,070 ps, in a session with the kit's clock wire
estimate. Tree-only runs of the clock stage with the register tree's
buffers 100 um or 60 um apart, in place of 250 um, left the stage's tree
report (which counts the partition and SRAM clock pins with the
registers) at a spread of 670 and 673 ps, against 601 ps: the spacing is
not the cause.

The drop. Sign-off's VDD analysis (``ir/VDD.voltage.csv`` of run S2) puts
the largest drops at the nodes where each partition's current enters the
top's grid: 43.7 mV at ``u_link_7``, 40.7 at ``u_link_6``, 39.2 at
``u_link_0``, down to 23.3 at ``u_link_3``; then at the SRAMs (23 to
33 mV); the top's own cells see 29.2 mV at most, in the middle of the
strip. The drop is therefore mostly in the path from the M8 and M9 mesh
down to the partitions' M6 pins, which this run did not trace further.
Those pins, in the partition's abstract, are 25 VDD and 26 VSS straps of
32 nm (M6's minimum width) at a 2.688 um pitch, which the top's M7 straps
(10.8 um pitch) meet only at their crossings.

The reset tie. One TIEHI cell ties the D and SETN pins of nine reset
synchronizers across the die; its net's slew (21.5 ns) is the worst of
the 2,596 slew misses.

10 Next pass
============

- Keep the spine's nets straight: route them before the signal nets, on
  M6 and M7 with guides of their own (or behind a routing blockage that
  keeps the signal nets off their track), and take the clock stage's
  repair buffers off them; then balance the partition pins again on the
  routed spine.
- Repair on the routed database as a scripted stage (slew, capacitance,
  hold in both modes), then the detailed router over the changed nets, as
  the partition's repair round intends.
- More detailed-router passes once the middle of the strip is less
  crowded; the SRAM block's surroundings hold nearly all violations.
- One tie cell per reset synchronizer.
- Strengthen the path from the M7 straps to the partitions' M6 supply pins
  (and the SRAMs'), where most of the top's 6.2% drop lies, and trace it
  before the next full run.

11 IR drop traced
=================

``scripts/reports/ir_trace.py`` follows the worst node of each rail back to
its nearest source point through sign-off S2's own resistor currents
(``ir/NET.current.csv``), with each resistor's value from the layer
resistances that sign-off set and the drawn widths of the final DEF. Its
path sums land 1.39 mV under sign-off's figure on VDD and 0.04 mV under on
VSS. The per-layer drop along each path is given below.

=============================== ============== ==============
Layer                           VDD, mV        VSS, mV
=============================== ============== ==============
M4 and V4 (SRAM pin)            --             2.8
M5 and V5 (SRAM straps)         --             2.1
M6 (partition pin or strap)     23.8           5.9
V6                              0.6            0.3
M7                              2.6            3.6
V7                              0.0            0.1
M8                              15.2           2.2
V8 and M9                       0.0            23.4
**path sum**                    **42.3**       **40.3**
**sign-off**                    **43.7**       **40.3**
=============================== ============== ==============

On VDD (``u_link_7``) 56% of the drop lies on the partition's own 32 nm M6
supply pin, over the 3.5 um between the top's via and the pin's centre,
where sign-off draws the partition's current, and 36% on the 1.6 um M8
strap over the 18.9 um to the nearest bump. The vias carry under 0.1 mV.
On VSS (the bank 1 SRAM of ``u_resequencer_1``) 58% lies on one M9 strap:
the extra VSS bump over the SRAM group sits north of the VSS M8 strap and
meets the grid only through the strap's north end, 17 um away.

The fixes that follow, none of them solved yet: an M7 pair over each
partition at its pin centres in the partition's macro grid (the pin run
goes, about 20 mV left at ``u_link_7``); M8 straps of 6.4 um instead of
1.6 um at the same pitch (about 7 mV, 1.0%, with the first); and the VSS
bump over each SRAM group moved over its M8 strap (about 18 mV at that
SRAM). Each needs a sign-off IR run on both rails, then DRC and LVS.
Sign-off puts 10.5 to 10.7 mW on each SRAM, twice the 5 mW that the
specification's estimate assumed, which doubles the SRAM paths' currents.
