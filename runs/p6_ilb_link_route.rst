===================================================
P6: the partition on the current RTL, to sign-off
===================================================

1 Run
=====

Run P6 builds the partition ``ilb_link`` from synthesis to GDS with
``make ilb_link.final THREADS=8`` at commit d111f70, on the partition RTL
of commit 0241515 (the framer's staging pop held off in reset). Against P5
it changes three things:

- the lane pins are placed by a fixed rule (specification, section 9.1),
- the M1 to M2 rail cuts stand every 0.54 um instead of every track,
- the repair round on the routed database runs in the chain to the final
  stage (``5_eco_func``, ``5_eco_shift``, ``5_eco``), which P5 did not have.

2 Placement, clock stage and global route
=========================================

::

   3_place    WNS     97.7 ps   TNS        0.0 ps
   [INFO RSZ-0032] Inserted 2595 hold buffers.
   4_cts      WNS     50.7 ps   TNS        0.0 ps
   4_cts      hold SS     17.9 ps
   4_cts      hold FF      8.5 ps
   [INFO GRT-0303] Global routing runtime = 00:00:15
   5_global   WNS   -194.7 ps   TNS    -2998.7 ps
   5_repair   WNS      2.7 ps   TNS        0.0 ps
   Design area 5979 um^2 64% utilization.

The clock path to the latest ``core_clk`` register at the clock stage (SS,
placement estimates) runs through the partition's scan clock mux, an
AO21x1 of 52.5 ps with an 89 ps output slew, the root and three levels of
buffers to an entry's clock gate, and three more levels behind the gate
(24.8, 36.1 and 58.9 ps), 313 ps in all. The mux and the gated trees are
where the specification's budget asks for 65 ps less (section 10.1).

3 Detailed routing
==================

The rail cuts took the router's V1 shapes from 1.1 million to 0.21
million::

   [INFO DRT-0033] M1 shape region query size = 1068428.
   [INFO DRT-0033] V1 shape region query size = 211639.

The passes, at 8 threads:

====== ========== ============ ============
Pass   Violations Time (min)   Memory (GB)
====== ========== ============ ============
0      12,904     22.6         11.9
1      1,993      32.2         13.9
2      1,309      25.3         13.9
3      48         16.6         13.9
4      12         26.3         13.9
5      9          7.8          13.9
6      9          2.0          13.9
====== ========== ============ ============

The detailed route took 2 h 13 min in all (P5: 2 h 41 min at 6 threads)
and left 9 violations. Pass 4 ran on about one thread for 26 minutes to
clear three. The memory stayed near 12 to 14 GB, so the shape
count of the rails was not what made the router slow here; the first three
passes, with more than a thousand violations each, take most of the time.

4 Repair round on the routed database
=====================================

The round runs three sessions, each on the flow's own extraction of the
session before, and routes again only the nets that it changed.

=================== ============ ============ ============ ============ ==========
Session             Setup SS     Hold SS      Hold FF      Slew, cap    Router
=================== ============ ============ ============ ============ ==========
``func`` before     +0.8 ps      +14.7 ps     +5.8 ps      23           9
``shift`` before    +895.2 ps    -172.5 ps    -104.4 ps    --           --
``shift`` after     +894.8 ps    -31.8 ps     -29.5 ps     0            41
``func`` after      +1.0 ps      +15.8 ps     +6.2 ps      0            0
=================== ============ ============ ============ ============ ==========

The ``func`` session moved the side loads of the transmit FIFO's Gray
pointers behind buffers, which took their spread from 122.7 and 128.3 ps
to 9.2 and 7.9 ps on the flow's extraction. The ``shift`` session delayed
``scan_clk`` in front of each lane and transmit clock mux by 10 or 11
buffers, which brought the lane trees to within 11 ps of ``core_clk``'s
(they were 185 to 199 ps early), and placed 561 hold buffers. Shift hold
still ends at -31.8 ps. The last ``func`` session routed 95 nets again, the
26 near violations among them, and left no violation.

5 Final stage
=============

::

   6_final    setup SS      1.0 ps   hold SS     15.8 ps
   6_final    setup FF    225.0 ps   hold FF      6.2 ps

========== ====== ========= ========= ========= ========
Clock      Corner Min (ps)  Max (ps)  Mean (ps) Skew (ps)
========== ====== ========= ========= ========= ========
core_clk   SS     288.1     331.7     317.7     43.6
core_clk   FF     164.1     192.2     181.4     28.1
rx_clk_0-3 SS     96.8      110.6     99-106    4.9-5.7
rx_clk_0-3 FF     55.1      63.6      58-62     2.9-5.6
tx_clk     SS     98.6      110.5     104.2     11.9
tx_clk     FF     56.1      67.5      61.4      11.4
========== ====== ========= ========= ========= ========

6 Sign-off
==========

``signoff run signoff/ilb_link.toml --record -j 12`` on P6 (run S4, 16
minutes) ended OPEN, with 24 checks passing against S1's 22. LVS and the
electrical check now pass, and the setup miss of S1 is gone::

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        33 of 36 items passed
   OPEN  drc          3 of 6 items passed
   OPEN  routing      4 of 10 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN ilb_link (not signed off): 24 passed; open: routing, drc, slack

========================================= ============= =============
Figure                                    S1 on P5      S4 on P6
========================================= ============= =============
setup, ``func``, SS                       -11.1 ps      +1.0 ps
hold, ``func``                            +3.3 ps (FF)  met
hold, ``shift``, worst corner             -184.0 ps     -30.1 ps (TT)
slew and capacitance                      38 pins       0
LVS shorts                                1             0
routing rule violations                   6             115
deck violations (36 of 120 windows)       0             34
static drop VDD / VSS                     0.40 / 0.32 % 0.39 / 0.40 %
power                                     15.41 mW      15.53 mW
========================================= ============= =============

The misses, each listed in ``signoff/pending``:

* slack: in ``shift``, hold -29.7 ps at SS, -30.1 ps at TT and -28.0 ps at
  FF into the first stage of the transmit FIFO's write Gray synchronizer
  (11, 64 and 104 endpoints). The source flop hangs on the ``core_clk``
  tree (398 ps in ``shift`` at SS) and the first stage on the transmit tree
  behind its eleven ``scan_clk`` delay buffers (494 ps). The repair round
  balanced the trees' means, not this pair, and its hold repair worked on
  estimates before the chain's wires were routed.
* routing: 103 corner spacing violations on M2 to M4, nearly all between a
  cell's own shapes and a route in the lane logic within 16 um of the south
  edge, and 12 end-of-line and spacing violations on M4 at a Gray side-load
  buffer's net and a ``scan_clk`` delay chain's net that the repair round
  added. The flow's detailed router counted none of them.
* drc: 34 corner-to-corner and spacing violations on M2 to M4 at the same
  spots.

.. image:: images/p6_congestion.png

::

   congestion_picture: panels M2, M3, M4, M5, M6, M7 from the top;
     peak M2 0.79, M3 0.88, M4 0.94, M5 0.52, M6 0.28, M7 0.00

7 Not checked
=============

The project's own reports (flat timing, clocks, Gray buses, summed IR drop)
need a routed top built on P6, which does not exist yet, so the transmit
FIFO's Gray spread (9.2 and 7.9 ps on the flow's extraction) is not yet
confirmed flat. ``make views`` wrote the partition's LEF and six timing
views from P6's final database; the top runs T14 and T15 used views of the
clock-stage database instead.

8 Run P7: Gray first stages delayed in shift
============================================

Run P7 repeats the repair round on P6's routed database (``make
ilb_link.final``, which redid only the round and the final stage) with one
addition in the ``shift`` session: once any first stage of a Gray bus has
less than 80 ps of hold slack on the session's estimate, every bit of that
bus gets three BUFx2 on D, so the bus's spread in ``func`` stays as it was.
All ten buses took the chain::

   eco: u_tx.u_fifo.u_wr_gray_sync.    shift hold   44.6 ps, 4 bits delayed by 3 buffers
   eco: 10 Gray buses delayed for shift hold
   5_eco_shift after  shift setup SS    894.8 ps   hold SS    -22.8 ps
   6_final    setup SS      1.0 ps   hold SS     15.7 ps
   6_final    setup FF    225.0 ps   hold FF      6.2 ps

Sign-off on P7 (run S5, ``--record``) is OPEN with the same 24 checks
passing.

===================================== ============= =============
Figure                                S4 on P6      S5 on P7
===================================== ============= =============
setup, ``func``, SS                   +1.0 ps       +1.0 ps
hold, ``shift``, SS / TT / FF         -29.7 / -30.1 -23.4 / -25.2
                                      / -28.0 ps    / -25.5 ps
shift hold endpoints, SS / TT / FF    11 / 64 / 104 9 / 51 / 90
routing rule violations               115           131
deck violations (36 of 120 windows)   34            35
static drop VDD / VSS                 0.39 / 0.40 % 0.39 / 0.40 %
===================================== ============= =============

The Gray synchronizers no longer miss. The worst shift hold path now runs
from the port ``scan_in[0]`` into the first flop of chain 0 in lane 0's
elastic buffer, whose tree the ``scan_clk`` delay chain has made later. The
new chains brought 16 more corner spacing violations with them, at their
own nets (``gray_hold_net``), which the flow's router again did not count.
The corner spacing that the router leaves is therefore the partition's
first problem, ahead of the last 25 ps of shift hold.
