=====================================================
T12: the top with its registers on the spine's leaves
=====================================================

1 Run
=====

Run T12 rebuilds the top from its floorplan at commit 0d8aa66 and later,
against the partition's final views of run P5, with four changes against
run T10:

- The core height is snapped to a pair of rows instead of 8.64 um. The core
  is 1,192.8 by 143.1 um (T10: 146.9), the die 1,211.3 by 160.4 um, or
  194,271 um2 against the goal of 197,100 um2, and the start utilization
  51.9% (T10: 50.5%).
- One tie cell per load. Synthesis gives every constant of the top one tie
  cell, and in T10 one TIEHI tied nine reset synchronizers across the die
  (21.5 ns of slew). The clock stage now places a tie beside each load:
  521 TIEHI and 1 TIELO.
- The spine's nets are routed at double width and spacing and marked
  untouchable, so that no repair buffers or resizes them. In T10 the clock
  stage's repair split its long nets with four buffers, and one of them was
  globally routed through the channels and the core margin (80 fF, 379 ps).
  The tree builder's own clock-net repair stops at an untouchable net
  (RSZ-3006), so the top builds its trees without it.
- The top's registers hang on the spine's four last buffers, each through a
  region root of its own, instead of on one root at the clock mux. Each
  region root is delayed until its registers' mean arrival meets the mean
  of its two partitions' registers.

The stages ran one session each at a fixed thread count: floorplan and
placement at 8 threads, the clock stage at 8, the routing stage at 12 with
four detailed-router passes (``DR_END_ITER=3``).

2 Clock stage
=============

The clock stage's own lines::

   cts: core_clk spine of 7 buffers to 8 partition pins at y 85.11 um
   cts: top registers on 4 spine leaves, sinks 47 3495 3444 252
   cts: region 0, 8 balance buffers, gap 4.7 ps
   cts: region 1, 1 balance buffers, gap -8.9 ps
   cts: region 2, 1 balance buffers, gap -7.8 ps
   cts: region 3, 6 balance buffers, gap 5.7 ps
   4_cts      WNS    -41.7 ps   TNS     -627.7 ps
   4_cts      hold SS      5.2 ps
   4_cts      hold FF     -6.0 ps

The eight partition pins met within 8 ps of each other (344 to 352 ps at
SS, placement estimates with the clock wires at M5's values, a session of
its own on ``4_cts.odb``), and each region's mean met its partitions'
within 9 ps. The registers inside each region did not: between the 5th
and the 95th percentile they spread from 557 to 711 ps, and those between
x = 500 and 700 um sat about 200 ps later than those at x = 400 or 700 um,
at the far ends of the two wide trees of regions 1 and 2 (3,495 and 3,444
sinks, five levels each).

3 Global route
==============

The global route did not converge. After its 30 congestion iterations it
dropped the tree builder's rule from one region's root net and ran 30
more, and it ended with overflow, in 1 h 56 min (T10: 44 min, no
overflow)::

   M2   22.37%   1 /  0 /  2
   M6   20.95%   1 /  0 / 12
   Total        2 /  0 / 14
   [INFO GRT-0303] Global routing runtime = 01:56:24
   5_global   WNS  -1816.3 ps   TNS  -567084.2 ps

.. image:: images/t12_congestion.png

::

   congestion_picture: panels M2, M3, M4, M5, M6, M7 from the top;
     peak M2 0.99, M3 1.11, M4 1.23, M5 1.07, M6 1.14, M7 0.69

The overflow lies in the band between the SRAM groups and the partition
row at the centre, which is 3.8 um shorter than in T10 because the core
is; T10's peaks there were 1.03 on M3 and 1.05 on M4. The worst paths at
global route are the register read path (``access_address`` on reg_clk to
``access_rdata`` on core_clk under its 1 ns bound, -1,816.3 ps) and the
selector's one-cycle nets into the partitions (``u_selector.stage_q`` to
``sel_data``, -1,654.6 ps), both through that band. T10 read -990.8 ps at
the same stage.

The spine's nets, as the routing stage printed them::

   5_global   spine core_clk_spine_6_y     pins x   303.4-  904.8 y   85.1-  85.3, guides stray   77.1 um
   5_global   spine core_clk_spine_5_y     pins x   754.5- 1055.2 y   85.1-  85.3, guides stray   25.9 um
   5_global   spine core_clk_spine_2_y     pins x   153.1-  453.8 y   84.8-  85.3, guides stray   25.9 um

The other four stray less than 5 um. The root net, 600 um long across the
centre, still left its row by 77 um: without repair buffers it no longer
detours through the channels, but the double-width rule alone does not
keep it straight through the congested centre.

With overflow and setup 1.8 ns short, the run was stopped at the start of
the detailed router, as the flow's rules ask.

4 Run T13: regions per partition and at the spine root
======================================================

Run T13 takes T12's placement (``3_place.odb``) through the clock stage of
commit b936520: each last spine buffer feeds two regions, one over each of
its partitions, and the spine root feeds one more for the central logic.
A region without registers is taken out (the westmost one).

=============================================== ========== ==========
Clock stage, SS, placement estimates            T12        T13
=============================================== ========== ==========
regions                                         4          8
top registers, 5th to 95th percentile (ps)      557 to 711 625 to 671
top registers, minimum to maximum (ps)          544 to 835 617 to 901
partition pins (ps)                             344 to 352 348 to 356
setup WNS (ps)                                  -41.7      +0.2
setup TNS (ps)                                  -627.7     0.0
hold at SS (ps)                                 +5.2       +5.1
hold at FF (ps)                                 -6.0       +5.0
=============================================== ========== ==========

Of T13's 66 registers above 700 ps, 62 are entries of ``u_resequencer_1``'s
egress buffer (806 to 822 ps) and three are lockup latches; they are the
next thing to read in the tree.

T13's global route, on T12's placement, converged in its first 30
congestion iterations, in 55 min::

   Total        0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1674695 um
   [INFO GRT-0303] Global routing runtime = 00:55:28
   5_global   WNS  -1556.3 ps   TNS  -427860.2 ps
   5_global   spine core_clk_spine_6_y     pins x   303.4-  904.8 y   85.1- 117.4, guides stray   79.4 um

.. image:: images/t13_congestion.png

::

   congestion_picture: panels M2, M3, M4, M5, M6, M7 from the top;
     peak M2 0.82, M3 0.91, M4 1.11, M5 0.94, M6 1.02, M7 0.53

Its worst path is now inside the selector (``u_selector.returned_q`` to
``u_selector.order``, -1,556.3 ps), and the register read path reads
-1,085.2 ps (T12: -1,816.3 ps). T13's clock stage placed 3,847 hold
buffers (T12: 303) and still ended with less wire (1.67 against 1.81
million um) and no overflow. The global route printed no hold figure,
because the spine report of commit d92f5b1 had displaced those lines by
mistake (restored in commit 9634e07). With setup 1.56 ns short the run
was not detail-routed. The spine's root net again strayed 79 um from its
row.

5 Why the detailed router needs 36 GB
=====================================

T10's router log gives the size of its shape database before pass 0::

   [INFO DRT-0033] M1 shape region query size = 2730561.
   [INFO DRT-0033] V1 shape region query size = 8647848.
   [INFO DRT-0033] M2 shape region query size = 110962.
   [INFO DRT-0033] V6 shape region query size = 129702.
   #scanned instances     = 365124

The 8.6 million V1 cuts are the power grid's M1 to M2 rail connections,
which ``add_pdn_connect -layers {M1 M2}`` makes along the whole overlap of
every pair of rails, against about 0.1 million shapes on each routing
layer. The partition carries 1.1 million for a core 18 times smaller. The
365,124 instances are mostly filler cells. Pin access took 8 GB; each
router thread then holds a region of this database, which brought pass 0
to 33.8 GB and pass 1 to 35.9 GB at 14 threads. A cut pitch on the M1 to
M2 connection (every few microns instead of every track) would cut the V1
count by an order of magnitude at both levels; it is not yet tried.

6 Stage times
=============

The time of each stage, as the logs of the runs named give it.

=============================================== ========= =================
Stage                                           Run       Time
=============================================== ========= =================
top, global route, no overflow (one thread)     T13       55 min
partition, detailed route (6 threads)           P5        2 h 41 min
top, placement (8 threads)                      T12       12 min
top, clock stage (8 threads)                    T12       25 min
top, global route (one thread)                  T10       44 min
top, global route, with overflow                T12       1 h 56 min
top, detailed route, 2 passes (14 threads)      T10       57 min
whole sign-off of the top (10 to 12 jobs)       S2        about 90 min
=============================================== ========= =================

A ``make signoff`` from a clean checkout therefore takes about 7 to 8
hours, most of it in the two levels' detailed routes and the top's global
route and sign-off. The router's time follows its shape count (section
5), and the global route's its congestion (section 3).

7 Causes and next steps
=======================

- The smaller core that the area goal asks for leaves the band between the
  SRAM groups and the partition row 3.8 um shorter. T13 routed it without
  overflow, but the selector's and the register port's paths still detour
  through it (-1.56 ns). The SRAM groups' place (at the centre of the north
  edge, above the central logic) is the next thing to change, or the band
  under them must carry less: the register read path as a ``core_clk``
  pipeline (an RTL change the closure work names) and the selector's
  one-cycle nets registered beside the SRAM groups.
- The spine's root net, 600 um long through the centre, strays 77 to 79 um
  in both runs even with its double-width rule. It needs a guide or a
  routing blockage of its own, or a repeater at each side of the centre.
- The region trees (T13) are the first structure that keeps the top's
  registers within 50 ps of each other between the 5th and 95th percentile
  at the clock stage; 62 egress entries of ``u_resequencer_1`` still sit
  about 150 ps late and are to be read in the tree.
- T13's hold repair placed 3,847 buffers at the clock stage. Where they sit
  and whether a region's balance against its partitions at FF would need
  fewer is to be read before the next run.
- A cut pitch on the M1 to M2 rail connection to shrink the router's
  database (section 5).
