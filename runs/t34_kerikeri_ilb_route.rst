=======================================================================
T34 to T36: pin buffers on the spine, held clock cells, kept spine rules
=======================================================================

1 Runs
======

All runs below were made on one machine in one session. The top's runs
ran at 12 threads from T29's placement (commit 8e508ab's flow up to
placement, which no later commit changes) against P12's partition views.

=== ============================================================================
Run What it did
=== ============================================================================
T34 The clock stage and the routing stage with a head buffer beside the
    spine root on each root branch, a BUFx12f above each partition's
    ``core_clk`` pin, and the clock cells held in place while the repair
    after the global route is legalized (commit e315505). A first try
    without the held cells was stopped after the global route (section 3).
S16 Sign-off's routing, slack and electrical checks on T34's routing stage
    (``signoff run signoff/kerikeri_ilb.toml --only routing,slack,electrical
    -D stage=5_route -j 8``), not recorded.
T35 T34 with the central register region hung on the spine's last buffer
    nearest the root in place of the root, stopped during its repair after
    the global route. Rejected (section 5).
T36 T34's global routes through the detailed router with the spine's own
    nets keeping their double width and spacing (``ROUTE_FROM=5_global``).
S17 Sign-off's slack check on T36's routing stage (``--only slack -D
    stage=5_route -j 12``), not recorded.
P13 The partition's repair rounds again, at 6 threads, because commit
    e315505 changed ``flow/lib/eco.tcl`` (a hook that the partition does
    not use). The rounds gave a database identical bit for bit to P12's
    (the same checksum), so its final stage and views were not redone.
=== ============================================================================

2 Cause
=======

Sign-off S15 on run T32 left hold at -183.5 ps at FF between the central
register region and its western neighbour. Two causes were found in T32's
routed wires. The spine root's net drove both repeaters, 150 um either
side, and the central region's balance chain, whose first buffer the
legalizer had placed 32 um north of the spine; its route climbed to the
north edge and took 177 ps at FF. And the spine's four last nets, 150 um
each, were routed on M2 (46 ohm/um, against 12 on M6), because the global
router holds a clock net to the clock layers (M5 to M7) only where it
drives no clock sink, and the partitions' ``core_clk`` pins are sinks.

=================== =============================== =========================
Net (T32, routed)   Pins                            Wire
=================== =============================== =========================
root                two repeaters, central chain    M5 204 um, M6 310 um,
                                                    up to y = 159 um
last, west end      two partition pins, two gates   M2 151 um
last, next to it    the same and two region chains  M2 151 um, M3 71 um
=================== =============================== =========================

Each root branch now starts at a head buffer 4 um from the root, so the
root's net carries only the two heads and the central chain, and each
partition pin has a BUFx12f of its own above it, which also clocks that
partition's ``scan_clk`` gate.

3 T34 at the global route
=========================

The spine comes out as planned. The arrivals at SS on the global routes
(port to the root's input 73 ps, root 38 ps, head 30 ps, each 150 um piece
54 to 73 ps with its buffer) put the partition pins at 356.5 to 380.1 ps,
against 412.3 to 435.0 ps in T30.

The first try of T34 read worse timing after its repair than before it
(setup +0.2 ps inside the repair, -94.6 ps after the incremental route;
hold at FF -55.2 to -130.4 ps). Its worst hold path ran through one buffer
of the central region's tree that took 176 ps at FF from its driver 20 um
away. Legalization after the repair had moved one of that net's 32 buffers
by one row (0.27 um), so the incremental route routed the net again, this
time on M2 to M4. The routing stage now holds every clock cell in place
while the repair's cells are legalized (``flow/kerikeri_ilb/route.tcl``),
and the second try kept its slack:

========================= ============ ============ ============
Global routes             T30          T34, first   T34
========================= ============ ============ ============
partition pins, SS (ps)   412.3-435.0  356.5-380.1  356.5-380.1
WNS before repair (ps)    -210.2       -189.3       -189.3
WNS after repair (ps)     -0.7         -94.6        +0.2
hold SS after repair (ps) -27.2        -104.6       -34.0
hold FF after repair (ps) -79.6        -130.4       -55.2
========================= ============ ============ ============

The balance on the global routes added one BUFx4 in front of each of the
two eastern regions (target 721.9 ps at SS).

4 T34 routed, and S16
=====================

The detailed router ended with no violation after 7 passes (16,931; 2,417;
1,592; 36; 2; 2; 0) in 49 min 7 s, peak 25.3 GB. The routing stage took
1 h 2 min from the clock stage's database. S16 on it:

=================================== ==================== ====================
Item                                S15 (T32)            S16 (T34)
=================================== ==================== ====================
routing rule violations             none                 none
setup, ``func``, SS                 -83.3 ps (92)        -58.2 ps (56)
output setup, ``func``, SS          -65.9 ps (161)       -56.3 ps (173)
hold, ``func``, SS                  -124.9 ps            -84.6 ps (327)
hold, ``func``, FF                  -183.5 ps (1,373)    -137.7 ps (777)
output hold, ``func``, FF           --                   -6.7 ps (1)
hold, ``shift``, SS                 -755.9 ps            -691.5 ps (915)
slews over 320 ps, SS               212                  153
=================================== ==================== ====================

The worst ``func`` hold still lies between the central region and its
western neighbour: launched at 360.7 ps at FF from the central region and
captured at 573.5 ps in the next. The roots differ by 150 ps at FF
(269.2 and 418.8 ps) although the balance met at SS. The central region
reaches its root through 15 BUFx4, while its neighbour's path runs through
450 um of spine at the default rule, whose pieces took 66 to 83 ps each at
FF routed, against 36 to 47 ps on the global routes with their double
width. Wire delay does not scale between corners as the cells do, so a
balance of cells against wire set at SS leaves an offset at FF. The worst
setup path is still the SRAM write data, and the worst ``shift`` hold the
top's own ``access_wdata`` registers, for which the ``shift`` round (not
run) builds a delay chain.

The routed strip of T34 (M1 to M7, from its routing stage's DEF, with the
partitions as their abstracts) is shown in the following picture.

.. image:: images/t34_route.png
   :width: 100%

5 T35, rejected
===============

T35 hung the central region on the last spine buffer nearest the root
(x = 455 um), so that its path would share the spine's wire with its
neighbours. The clock stage balanced it with 4 buffers in place of 15, but
on the global routes the region came 60 ps later than the others at SS
(778.3 ps), ``u_link_4``'s pin at 409.3 ps, and hold before the repair read
-125.2 ps at SS and -147.3 ps at FF (T34: -34.0 and -55.2 ps). The region
root stands 150 um east of its buffer, and that stretch of the last net
added what the balance on placement estimates did not see. It was stopped
in the repair and not routed.

6 T36: the spine's rules kept
=============================

T36 routes T34's global routes again, with the 19 spine nets keeping their
double width and spacing through the detailed router, and the tree
builder's 12 root nets cleared as before. Its ten passes left 18,138;
2,912; 2,119; 356; 260; 245; 239; 207; 195 and 183 violations, in 1 h 28 min
(beside a CI run). Of the last 183, 180 are the kit's rectangle-only rule
(``LEF58_RECTONLY``, which the technology LEF sets on M2 to M7), 156 on M5
and 24 on M4, all on the spine's nets, whose double-width wires form
shapes other than rectangles at their bends and vias. T34's router, with
the rules cleared, ended with none.

The timing shows what the wider spine is worth. S17 on T36 against S16 on
T34:

=================================== ==================== ====================
Item                                S16 (T34)            S17 (T36)
=================================== ==================== ====================
setup, ``func``, SS                 -58.2 ps (56)        -76.8 ps (48)
output setup, ``func``, SS          -56.3 ps (173)       -31.8 ps (76)
hold, ``func``, SS                  -84.6 ps (327)       -49.2 ps (231)
hold, ``func``, FF                  -137.7 ps (777)      -88.0 ps (745)
output hold, ``func``, FF           -6.7 ps (1)          met
hold, ``shift``, SS                 -691.5 ps (915)      -625.9 ps (835)
=================================== ==================== ====================

T36 is not taken, since its wiring breaks the kit's rules, and the routing
stage clears the spine's rules as before. A rule that the kit allows on
every layer (double spacing at the default width, or the spine's pieces
held to M6 and M7) is the next means for the spine's wire, together with
the ``func`` repair round, which has not run on T34.

7 Not run
=========

No repair round on the routed database, final stage, GDS or whole sign-off
was made from T34 or T36. The clocks and electrical checks were not run on
T36, nor the clocks check on T34. The changed flow was not rebuilt through
``make`` in one run: T34's stages were run directly by OpenROAD in a
worktree at commit e315505's flow files, and copied into the build folder.
