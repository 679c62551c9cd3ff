=====================================================
P8: the partition's repair rounds, hold recheck and cleanup
=====================================================

1 Run
=====

Run P8 restarts the partition from run P7's routed database. P7's ``shift``
repair round read every hold path met on its own estimates, but once its
new wires were routed and extracted the worst read -22.8 ps at SS; sign-off
S5 read -25.5 ps at FF (``scan_in[0]`` into the first chain flop of lane
0, behind the ``scan_clk`` delay chain of the same round). S5 also counted
131 routing rule violations, 123 of them corner spacing, where the flow's
router had counted none.

P8 changes the chain after the ``func`` round (``flow/lib/eco.tcl``, the
Makefile):

- a ``hold`` round after the ``shift`` round: ``shift`` again, on the
  ``shift`` round's extracted parasitics, repairing hold only (no scan tree
  balance, no Gray delay chains);
- the last ``func`` round (``5_eco_recheck``) as before;
- two cleanup rounds (``5_eco_clean``, ``5_eco``): each checks its input
  database with the router's checker in a session of its own and routes
  both nets of every violation between two signal nets again. They were
  taken out of the chain after this run (section 5, commit 78e5b51), so the
  committed flow ends with the ``func`` round; P8's cleanup rounds are that
  commit's ``ECO_MODE=clean``, run twice by hand.

P8's ``func`` round is P7's own database (``5_eco_func``, the same inputs
and flow code). Its stages ran outside make, one session a stage at 8
threads, with the commands that make prints for them: the committed flow's
placement script changed after P7 only by a hook that is off for the
partition, so make would have rebuilt P7's placement for nothing.

2 Hold in shift
===============

::

   5_eco_shift after  shift setup SS    894.8 ps   hold SS    -22.8 ps
   5_eco_shift after  shift setup FF    938.2 ps   hold FF    -21.9 ps
   5_eco_hold before shift setup SS    894.8 ps   hold SS    -19.1 ps
   [INFO RSZ-0046] Found 107 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 202 hold buffers.
   5_eco_hold after  shift setup SS    895.7 ps   hold SS     28.0 ps
   5_eco_hold after  shift setup FF    938.8 ps   hold FF      3.7 ps
   5_eco      after  func  setup SS      1.0 ps   hold SS     15.7 ps
   5_eco      after  func  setup FF    225.0 ps   hold FF      6.2 ps

A first attempt gave the ``shift`` round 30 ps of hold margin instead of a
second round. Its repair found 3,490 endpoints and placed 5,118 hold
buffers (8,140 nets to route again, against 561 buffers at 5 ps), and it
was stopped before its detailed route.

3 Corner spacing
================

The router's checker (``drt::check_drc``), run in a session of its own on
the whole die, found these on the saved databases:

======================== ========== ======= =========== ======== =========
Database                 Corner     EOL     EOL spacing Metal    Min width
                         spacing    keepout             spacing
======================== ========== ======= =========== ======== =========
P7 ``5_route``           41         310     23          81       13
P7 ``6_final``           165        324     27          81       13
P8 ``5_eco_recheck``     209        351     32          84       13
======================== ========== ======= =========== ======== =========

Metal spacing, min width and most of the end-of-line keepouts carry one net
each and stand already in the routed database before any round; sign-off's
routing check reads the layout back from DEF and counted none of them on P7.
The corner spacing grows with every round (41 to 165 on P7). Of the markers
between two signal nets on ``5_eco_recheck`` (206), one cleanup round
routed the 337 nets again and left 124. Of the 183 markers then left, 54
lay between two nets that the same pass had routed, so the router's own
count misses them whether or not a net is held.

Two faults of the first cleanup code were found on the way:

- Checked in the session that had just routed, ``drt::check_drc`` wrote an
  empty report, where a new session on the saved database found 209 corner
  spacing violations. The first cleanup took that as zero. The check now
  runs in its own process on the saved input database, and the round stops
  if its report lists fewer or more violations than the checker's marker
  count.
- A second detailed route in one session stopped on DRT-0218 (guides not
  connected) for nets that the first had held. Each cleanup round is now a
  stage of its own.

4 Final stage and sign-off S6
=============================

.. image:: images/p8_layout.png

The final stage read the cleanup's result::

   6_final    setup SS     -0.1 ps   hold SS     16.0 ps
   6_final    setup FF    225.0 ps   hold FF      6.2 ps

Sign-off S6 on P8 (``signoff run signoff/ilb_link.toml --record -j 8``) is
OPEN with 24 checks passing, the same three open as S5:

===================================== ============= =============
Figure                                S5 on P7      S6 on P8
===================================== ============= =============
setup, ``func``, SS                   +1.0 ps       -0.145 ps (1 endpoint)
hold, ``func``, SS / TT / FF          met           +16.0 / +10.3 / +6.2 ps
hold, ``shift``, SS / TT / FF         -23.4 / -25.2 +16.0 / +10.3
                                      / -25.5 ps    / -1.7 ps
shift hold endpoints missing at FF    90            5
routing rule violations               131           127
deck violations (36 of 120 windows)   35            30
static drop                           0.39 / 0.40 % 0.41 %
===================================== ============= =============

The routing count breaks down as corner spacing on M2, M3 and M4 (42, 58
and 2), end-of-line keepout and spacing on M3 and M4 (24, at the receive
queue's gated clock nets and at one net near the south edge) and one M4
metal spacing. The deck's 30 are corner-to-corner spacing on M2 (8) and M3
(22). The worst setup path (``rsq_grant_port_q`` to ``rsq_data[30]``,
-0.145 ps) was +1.0 ps before the cleanup routed its nets again; the five
shift hold misses at FF run from the ``rx_data_0`` ports into lane 0's
receive registers.

5 Outcome
=========

- The hold round stays in the chain: shift hold went from -25.5 ps to
  -1.7 ps at FF, with 90 endpoints down to 5.
- The cleanup rounds left sign-off's routing count nearly where it was (131
  to 127) and cost 0.1 ps of setup and about 45 minutes, so they are taken
  out of the chain; the round stays in ``flow/lib/eco.tcl`` for diagnosis.
  The router's own count and sign-off's routing check disagree on corner
  spacing after the router's own passes already (41 on P7's routed
  database), and the repair rounds add to it. This is the second attempt at
  the corner spacing; the next is a router setting, or a repair round that
  moves no wire of a net it did not change.
