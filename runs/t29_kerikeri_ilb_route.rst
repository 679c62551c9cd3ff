========================================================================
T29 to T33: the top routed with gated scan_clk pins, and spine repeaters
========================================================================

1 Runs
======

All runs below were made on one machine in one session, from a clean build
folder.

=== ============================================================================
Run What it did
=== ============================================================================
P12 The partition from synthesis to its final stage and views, at commit
    8e508ab and 6 threads (``make LEVEL=ilb_link ilb_link.final`` and
    ``make views``): 1 h 19 min 32 s. Its final stage reads the same figures
    as P10 and P11 (setup +8.7 ps SS, +226.5 ps FF; hold +14.8 ps SS, +5.8 ps
    FF; ``core_clk`` at its registers 296.4 to 343.6 ps SS).
T29 The top from synthesis to its routing stage at commit 8e508ab, against
    P12's views, at 12 threads (``make LEVEL=kerikeri_ilb kerikeri_ilb.route
    THREADS=12``), the committed flow with the gated ``scan_clk`` pins and the
    non-default rules cleared ahead of the detailed router.
S14 Sign-off's routing, slack, clocks and electrical checks on T29's routing
    stage (``signoff run signoff/kerikeri_ilb.toml --only
    routing,slack,clocks,electrical -D stage=5_route -j 12``), not recorded.
T30 T29's placement through the clock stage and the global route with one
    repeater on each of the spine root's two branches (``spine_step`` 160 um
    in place of 400 um, ``flow/kerikeri_ilb/cts.tcl``), at 3 threads,
    stopped after the global route (``STOP_AFTER=global``).
T31 T30's clock stage, with the non-default rules cleared before the global
    route as well, stopped after the global route. Rejected (section 5).
T33 T30's clock stage through the global route with the register regions
    balanced again on the global routes before the repair
    (``flow/kerikeri_ilb/rebalance.tcl``), at 4 threads, stopped after the
    global route (section 5).
T32 T30's global routes through the detailed router (``ROUTE_FROM=5_global``,
    8 threads), on the flow of commit c7d4547.
S15 Sign-off's routing, slack and electrical checks on T32's routing stage
    (``-D stage=5_route -j 8``), not recorded.
=== ============================================================================

2 T29 stage by stage
====================

=========================== ================ ======================================
Stage                       Elapsed          Result
=========================== ================ ======================================
synthesis                   33 s
floorplan                   17 s
placement                   5 min 38 s       WNS -34.9 ps (the same as T28)
clock tree                  6 min 18 s       WNS +2.2 ps; hold +4.2 ps SS,
                                             +4.7 ps FF; ``core_clk`` at the
                                             registers 344.5 to 695.4 ps SS
global route and repair     15 min           no overflow (1 min 36 s for the
                                             route); WNS -274.9 ps before
                                             repair, -39.8 ps after; hold
                                             -38.6 ps SS, -106.0 ps FF
detailed route              47 min 14 s      0 violations after 7 passes
                                             (16,864; 2,248; 1,698; 30; 1; 1;
                                             0), peak 25.7 GB
total                       1 h 17 min 42 s
=========================== ================ ======================================

The detailed router's counts after its second and third passes equal T26's
(2,248 and 1,698, at 6 threads), and at 12 threads it took 47 minutes
where T25 took 2 h 02 min at 6. It is the first routed top on the current
RTL, and the first with no violation by the router's count on the committed
routing stage.

3 The spine's root branches
===========================

At T29's global route the partition pins were reached at 389.1 to 405.5 ps
(SS) in the east half and at 450.6 to 473.5 ps in the west half, and the
worst hold at FF (-106.0 ps) lay between the top's own registers: launched
from the central register region (root at 271.9 ps at FF) and captured in
its western neighbour (root at 413.3 ps). The arrivals at the spine
buffers, from a scratch timing session on each database and from S14's
worst path, show where the gap opens (FF, ps, from one buffer's output to
the next one's, wire and buffer):

======================================= ============= ============= ========
Segment                                 clock stage   global route  routed
                                        (placement)                 (S14)
======================================= ============= ============= ========
root to west branch buffer (300 um)     102.3         182.5         225.4
root to east branch buffer (300 um)     101.5         132.8         --
west branch to leaf buffer (150 um)     45.0          40.4          69.2
======================================= ============= ============= ========

The 300 um branches of the root carry no repeater (a step of 400 um), and
their wire delay grows from the clock stage's estimate to the global routes
and again to the routed wires, so the balance that the clock stage builds
on placement estimates (hold +4.7 ps at FF) does not survive. The global
guides of the root net also climb to the die's north edge (41.7 um past the
box of its pins in T30, 31.4 um in T29). The central region hangs on the
root net through a chain of 12 balance buffers, which is cell delay and
does not grow with the wires, so the central registers fall ever further
ahead of their neighbours: 287 ps at FF on the routed database (sign-off
S14's worst ``func`` hold path, ``u_selector.load_q`` to
``u_selector.order``).

4 S14 on T29's routing stage
============================

The routing check finds no violation: its only failure is that the pending
row for the top's routing now has nothing under it, so that row is removed.
The other figures are before any repair round on the routed database:

=================================== =========================================
Item                                S14 (worst, endpoints that miss)
=================================== =========================================
routing rule violations             none
setup, ``func``, SS                 -92.7 ps (115, SRAM write data)
output setup, ``func``, SS          -20.6 ps (41)
hold, ``func``, SS / TT / FF        -110.6 / -143.0 / -174.5 ps
                                    (392 / 693 / 1,277)
output hold, ``func``, FF           -61.0 ps (``in0_ready``, 19)
hold, ``shift``, SS / TT / FF       -758.8 / -630.1 / -559.2 ps
                                    (``access_wdata[1]``)
output hold, ``shift``, SS          -539.1 ps (``reg_rdata``, 32)
slew, SS                            199 pins over 320 ps; worst 5.2 ns at
                                    the ``scan_mode`` input of the
                                    partitions' scan clock gates
port buffers                        1,066 lane ports without one
=================================== =========================================

The 5.2 ns slew is on the ``scan_mode`` net that the clock stage hangs the
eight scan clock gates on, 1.1 mm long and constant under case analysis,
so no repair before routing sees it. The ``shift`` repair round lifts the
case analysis for ``repair_design`` (``flow/lib/eco.tcl``); it has not run
at the top.

5 T30 and T31: judged at global route
=====================================

Both started from T29's placement. T30 puts one repeater on each of the
root's 300 um branches; T31 also clears the non-default rule of the spine
and the region roots before the global route, not only before the detailed
router, to see whether the root net's detour came from its double width.
Figures at SS unless named:

=================================== ============ ============ ============
Figure                              T29          T30          T31
=================================== ============ ============ ============
spine buffers                       7            9            9
partition pins, ``core_clk``        389.1-473.5  412.3-435.0  514.6-588.3
``core_clk`` at the top's registers 366.8-826.1  388.5-773.4  --
WNS before the repair               -274.9       -210.2       -216.7
WNS after the repair                -39.8        -0.7         --
hold SS after the repair            -38.6        -27.2        --
hold FF after the repair            -106.0       -79.6        --
hold FF before the repair           -107.6       -75.2        -187.5
=================================== ============ ============ ============

T30's repeaters bring the eight pins within 23 ps of each other and the
latest 38 ps earlier; setup after the repair on the global routes is
nearly met. The flow now builds them (commit c7d4547). T31's default-width
spine is slower by 80 to 150 ps at the pins, so the rule stays on through
the global route, as it is committed; T31 was stopped after its global
route.

T30's worst hold at FF (-79.6 ps, 236 of 430 endpoints) is again between
the central region and its neighbours: on T30's global routes the central
region root is reached at 293.8 ps at FF and the others at 361.4 to
385.9 ps. The repeaters narrow that gap from 140 to about 90 ps at FF but
do not close it, since the regions were balanced on placement estimates
of the spine wires.

T33 balances the regions again on the global routes, just before the
repair there. It measures each region's registers and partitions at SS on
the global-route parasitics and delays every region by BUFx4 buffers in
front of its root until it meets the latest region or partition mean
(delay can only be added). On T30's clock stage it found the regions'
registers at 693.7 (central), 753.7, 755.5, 761.0 and 766.8 ps and the
partitions' registers at 731.2 to 741.9 ps, and put three buffers (28.6 ps
each at SS) in front of the central root alone. After the repair on the
global routes:

=================================== ============ ============
Figure                              T30          T33
=================================== ============ ============
WNS                                 -0.7         -16.5
hold SS                             -27.2        -52.9
hold FF                             -79.6        -35.0
hold misses at FF                   430          892
worst hold at FF                    selector to  input ports to
                                    ``sel_data`` ingress entries
=================================== ============ ============

The misses between the regions are gone from the top of the list: of 892
hold misses at FF, 827 (and 879 of 893 at SS) are now the ingress buffers'
entry registers behind the ``in0_flit`` and ``in1_flit`` ports, whose
input budget is fixed at the clock port, so the later central registers
eat into their hold. Those are paths from a port to a register, which hold
buffers mend without touching setup; the selector's paths that the
T27 round could not repair (setup-limited) no longer miss. Setup lost
16 ps on the SRAM write data (15 endpoints). The flow now runs the step
(commit 7a6c678; ``REBALANCE=0`` turns it off); it has not run
through a detailed route.

6 T32
=====

T32 took T30's global routes through the detailed router at 8 threads, on
the flow of commit c7d4547 (without the second balance, which came later).
The router left no violation after seven passes (16,583; 2,451; 1,763; 32;
1; 1; 0) in 1 h 13 min, beside other runs, at a peak of 21.2 GB. Sign-off
S15 ran the routing, slack and electrical checks on it (``-D
stage=5_route -j 8``, not recorded). Its figures against S14 on T29:

=================================== ============== ==============
Item                                S14 on T29     S15 on T32
=================================== ============== ==============
setup, ``func``, SS                 -92.7 (115)    -83.3 (92)
output setup, ``func``, SS          -20.6 (41)     -65.9 (161)
hold, ``func``, SS                  -110.6 (392)   -124.9 (443)
hold, ``func``, FF                  -174.5 (1,277) -183.5 (1,373)
output hold, ``func``, FF           -61.0 (19)     -48.3 (19)
hold, ``shift``, SS                 -758.8         -755.9
slew over the limit, SS             199 pins       212 pins
routing rule violations             none           none
=================================== ============== ==============

The repeaters did not carry their gain at the global route into the routed
database. S15's worst ``func`` hold path runs again from the central region
(its registers clocked at 369.0 ps at FF) to the western one (638.4 ps).
Routed at the default rule, the root net takes 177.0 ps at FF from the
root's output to the west repeater's output, for 150 um, where the global
routes had given 120.8 ps and the clock stage 44.2 ps. That net is the one
whose guides climb to the north edge (section 3): it joins the two
repeaters on the spine row and the central region's chain 32 um above it,
and the rows just north of the partitions are where the selector's 1,024
``sel_data`` bits and the lane buses turn toward their partitions. Its
route, not its length, now sets the skew, so the next means are a straight
corridor for the spine's root net (or that net alone kept at double width
through the detailed router), and a balance of the regions on the routed
database in the ``func`` repair round. Neither has been written or run;
T33's second balance on the global routes would have added about 45 ps at
FF to the central region, against the 269 ps that S15 measures.

7 Not run
=========

No repair round, final stage, GDS or whole sign-off was made from T29 or
T32. S14's clocks check ran out of its 60 minute time-out on the
register audit in ``func`` at SS (the one in ``shift`` took 36 minutes),
so it gave no figure; the top's sign-off configuration now allows twice
that (``patience = 6``). The ``power``, ``ir``, ``drc`` and ``lvs`` checks have not run on a
routed top on the current RTL. The review rows S1, S2, S3, S5, S6, S7 and
S9 that ask for routed figures in ``shift`` and after the repair rounds
stay planned.

T29's routed database (sign-off S14's input), drawn by
``scripts/layout_picture.py`` from its DEF (M1 to M7, supply metal and
cells; the partitions from their abstract):

.. image:: images/t29_route.png
