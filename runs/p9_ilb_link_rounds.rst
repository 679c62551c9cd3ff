==========================================================================
P9 and P10: the partition's corner spacing, repair margins and router time
==========================================================================

1 Runs
======

Run P8 (sign-off S6) left the partition open on 127 routing rule
violations, 102 of them corner spacing, 30 deck violations at the same
spots, setup -0.145 ps on one path and shift hold -1.7 ps at FF. P9 traces
the corner spacing to its cause and tries a third remedy on P8's ``shift``
round, and times the detailed router's first pass on P6's global routes.
P10 rebuilds the partition from its clock stage without the tree's
non-default rule and with margins in the repair rounds.

Every session in this record ran outside make, from P6's and P8's
databases, at the thread count given.

2 Where the corner spacing comes from
=====================================

The DEF written from P8's final database was read against sign-off's list
of violations (``routing/violations.txt`` of S6). 86 of the 102 corner
spacings lie within 80 nm of a patch (a ``RECT`` in the net's routing) on
the same layer, and most of those patches are of odd sizes that the main
route hardly makes:

========================= ======= ====== ====== ====== ======= ======= =====
M2 patches of 5 x 18 nm   route   func   shift  hold   recheck cleanup final
========================= ======= ====== ====== ====== ======= ======= =====
count                     2       3      38     63     65      51      41
========================= ======= ====== ====== ====== ======= ======= =====

33 of the 42 M2 corner spacings sit at one of those 41 patches. Comparing
each net's routing from stage to stage shows which session last routed it.
85 of the 102 corner spacings pair a net that a round routed with a net
that has kept its main-route wiring, which that round held as special
wiring; 17 pair two nets that rounds routed; none pairs two nets of the
main route, although the router's checker found 41 on the main route
itself, all of whose nets the rounds later routed again.

3 Three attempts
================

Two attempts were made in P6 to P8 (the router's own passes; cleanup rounds
that route both nets of each violation again, P8 section 3). The third
attacks the held wiring. Each variant repeated P8's ``shift`` round from
P8's ``5_eco_func`` at 4 threads, and the router's checker then ran on the
saved result in a session of its own:

======================================== ======== ========== ===== ======= ========
``shift`` round from P8's ``5_eco_func`` Router's Markers    Short Corner  Time
                                         count    two nets         spacing (min)
======================================== ======== ========== ===== ======= ========
as P8 (nets held as special wiring)      51       206        46    133     20
``-clean_patches``                       51       --         --    --      20
neighbours kept as ordinary wiring       0        127        0     115     63
======================================== ======== ========== ===== ======= ========

``-clean_patches`` left every patch in place (38 of 5 x 18 nm again).
Keeping as ordinary wiring every net with a shape in a 1 um bin of the
routed nets' guides on the same layer (5,282 nets beside 1,150) let the
router clear its own count and removed the shorts, but 78 of the 115
corner spacings then paired a net that the round had routed with an
ordinary neighbour, so the router's checker misses them against ordinary
wiring as well. The round took three times as long, and a ``func`` round
kept 4,024 neighbours for 35 nets, so the setting
(``eco_neighbour_margin``) stays in the flow but off. After three attempts
the routing and deck rows stay pending, with the cause above.

4 P10: the partition from its clock stage, with margins
=======================================================

P10 rebuilt the partition from P6's placement with the flow of commit
f8ed85f at 6 threads: the clock stage without the tree's non-default rule,
the routing stage, the four repair rounds with a 3 ps setup margin and a
12 ps margin in the ``shift`` hold round, then the final stage and the
views. Sign-off S6 had read 0.6 ps of setup and 5.4 ps of hold below P8's
routed estimates, which the margins cover. Each stage's result::

   5_repair   WNS      3.1 ps   TNS        0.0 ps
   5_route    violations 0
   5_eco_func after  func  setup SS      8.7 ps   hold SS     13.4 ps
   5_eco_shift after  shift setup SS    895.8 ps   hold SS    -13.3 ps
   [INFO RSZ-0032] Inserted 340 hold buffers.
   5_eco_hold after  shift setup SS    895.6 ps   hold SS     34.7 ps
   5_eco_hold after  shift setup FF    938.4 ps   hold FF     11.1 ps
   6_final    setup SS      8.7 ps   hold SS     14.8 ps
   6_final    setup FF    226.5 ps   hold FF      5.8 ps

The stages took these times at 6 threads, beside other runs (1 h 22 min
from the clock stage to the views):

==================================================== =======
Stage                                                Minutes
==================================================== =======
clock stage                                          2.8
routing stage (global route, repair, detailed route) 26.7
extraction                                           0.3
``func`` round                                       4.4
``shift`` round                                      14.8
``shift`` hold round                                 14.7
``func`` round again                                 8.5
final stage and stream                               3.0
abstract and six timing views                        6.6
==================================================== =======

Without the rule the routed ``core_clk`` tree is slightly slower:

===================================== ============== ==============
``core_clk`` tree at SS, final stage  P8             P10
===================================== ============== ==============
insertion, fastest to slowest flop    288.4 to 332.0 296.4 to 343.6
skew                                  43.6 ps        47.2 ps
===================================== ============== ==============

.. image:: images/p10_layout.png

Sign-off S9 on P10 (``signoff run signoff/ilb_link.toml --record -j 6``,
from a work tree at f8ed85f) passed every timing check, and routing and
drc stay open:

===================================== ============= =============
Figure                                S6 on P8      S9 on P10
===================================== ============= =============
setup, ``func``, SS                   -0.145 ps     +8.7 ps
hold, ``func``, SS / TT / FF          +16.0 / +10.3 +14.8 / +10.8
                                      / +6.2 ps     / +5.8 ps
hold, ``shift``, SS / TT / FF         +16.0 / +10.3 +14.8 / +7.1
                                      / -1.7 ps     / +3.4 ps
routing rule violations               127           168
deck violations (36 of 120 windows)   30            50
===================================== ============= =============

S9's slack check failed only because ``signoff/pending`` still held the
partition's slack row. With the row removed, the slack check ran again on
the same database (``--only lock,slack``) and passed, 36 of 36 items. The routing
count is 152 corner spacings (71 on M2, 80 on M3, one on M4), 12
end-of-line keepouts, 3 end-of-line spacings and one M4 metal spacing; the
deck's 50 are corner-to-corner spacing on M2 (16) and M3 (28) and six M4
spacings. More nets were routed again by the rounds than in P8 (340 hold
buffers against 202), and the corner spacings grew with them, as section 2
predicts. The shift hold at FF read 7.7 ps below the round's estimate, so
the 12 ps margin left 3.4 ps.

5 The detailed router's first pass
==================================

P6's detailed route, which P7 and P8 kept, took 2 hours 13 minutes at 8
threads for 31,000 cells, its first pass 22.6 minutes. The first pass was
repeated on P6's global routes, one variant a session at 4 threads. The
last three ran side by side; the first ran later beside other runs:

=================================== ========== ============ ===============
First pass from P6's global routes  Violations Elapsed      Processor time
=================================== ========== ============ ===============
as built                            12,904     34.7 min     2 h 14 min
no filler or decap before routing   12,897     36.9 min     2 h 23 min
M4 to M6 adjusted by 0.25           11,454     35.5 min     2 h 17 min
no non-default rule on the tree     11,374     18.4 min     1 h 11 min
=================================== ========== ============ ===============

The clock tree's 88 root nets carry the tree builder's double-spacing rule.
Without it the first pass took half the time. P10 builds the tree with
``-apply_ndr none`` (``flow/ilb_link/cts.tcl``). Its clock stage gave the
same tree figures at placement as P6's, since the rule acts only in
routing, and its detailed route ran at 6 threads:

=================================== ====================== ======================
Detailed route                      P6 (8 threads)         P10 (6 threads)
=================================== ====================== ======================
pass 0, violations and elapsed      12,904, 22.6 min       11,722, 7.1 min
pass 1                              1,993, 32.2 min        1,588, 6.3 min
pass 2                              1,309, 25.3 min        1,004, 4.4 min
pass 3                              48, 16.6 min           21, 2.0 min
passes 4 to 6                       9 left, 36.1 min       none left, 1.8 min
elapsed in all                      2 h 13 min             21.6 min
processor time in all               12 h 39 min            2 h 01 min
=================================== ====================== ======================

6 Outcome
=========

- The partition's timing is met in both modes at every corner (S9), and
  its slack row leaves ``signoff/pending``.
- Routing and drc stay pending after three attempts. The cause is the
  router's own check, which misses corner spacing at its patches against
  wiring that it did not route in the same pass; every round that routes
  nets again adds such spots.
- The tree without its non-default rule cuts the partition's detailed route
  from over two hours to 22 minutes, for about 11 ps more ``core_clk``
  insertion.
