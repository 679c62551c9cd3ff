==============================================================================
T23 to T25 and S8: the top's detailed route, placement repairs and shift views
==============================================================================

1 Runs
======

T23 ran the committed routing stage's detailed router on T22's repaired
global routes (``ROUTE_FROM=5_global``, all ten passes) at 11 threads. T24
repeated T22's placement with the placer's timing-driven repairs made
virtual. T25 repeated T23's detailed route with every net at the default
rule. Sign-off S8 timed T22's final database again with partition views
that carry both modes. None of them is the committed flow; T25 left a
routed database.

2 T23: detailed route at 11 threads
===================================

The first pass took 37 minutes (T22: 46 at 8 threads) and left the same
18,507 violations, with a peak of 20.8 GB::

   [INFO DRT-0199]   Number of violations = 18507.
   [INFO DRT-0267] cpu time = 05:35:15, elapsed time = 00:37:25, memory = 18182.25 (MB), peak = 20809.67 (MB)

Fourteen minutes into the second pass the kernel stopped the router for
lack of memory (``Out of memory: Killed process ... openroad.bin,
anon-rss:21259024kB``). A partition repair round (12 GB) and a sign-off
timing run shared the machine's 47 GB. T23 left no routed database. Runs
now keep the router's peak plus 8 GB free, and a log of free memory is
kept beside them.

3 T24: placement without the placer's kept repairs
==================================================

In T22 the timing-driven global placer kept its repairs, which inserted
8,151 buffers at an overflow of 0.63 and 3,472 more at 0.195 (+22.5% area).
T24 set ``-keep_resize_below_overflow 0.0`` so that the placer's repairs
only weighted nets, and placement's own repair sized the netlist at the end:

========================= ============ ============
Placement                 T22          T24
========================= ============ ============
placer's buffers kept     11,623       0
buffers of repair_design  47           7,715
long-net buffers          1,228        2,336
design area (um2)         90,277       91,589
WNS after placement (ps)  -6.9         -320.9
========================= ============ ============

The buffers are needed either way, and placed after the fact they cost
314 ps, so T24 was stopped at the clock stage and the placer keeps its
repairs.

4 Sign-off S8: the top's shift mode through views of both modes
===============================================================

In ``shift`` the top sees each partition through its functional view, so
the partitions' lane and transmit flops hang on their ``rx_clk`` and
``tx_clk`` pins, which the shift constraints clock with a ``scan_clk``
source at every lane and link clock port. S8 ran sign-off's timing group
(``--only timing -j 3``) on T22's final database twice: with P8's views as
built (the baseline, S7's figures again) and with views of both modes
written from P8 (``MODE=both``, one corner a session). With the second,
the top's shift constraints disabled the partitions' functional clock pins
and its functional constraints held ``scan_clk`` (a trial change, not
committed). ``func`` read the same in every figure. ``shift`` at SS:

================================== ======================= =======================
``shift``, SS                      functional views        views of both modes
================================== ======================= =======================
hold                               -681.1 ps (464)         -681.1 ps (1,355)
output hold                        -747.7 ps (544)         -461.5 ps (291)
worst ``tx_data`` output hold      -747.7 ps               -335.4 ps (256 ports)
================================== ======================= =======================

The worst hold (-681.1 ps) is the top's own register port path
(``request_q`` into ``u_request_sync.stage1_q``) either way. Through the
new views the remaining misses follow the arrival of ``scan_clk`` at each
partition's ``scan_clk`` pin, which a chain of repair buffers reaches at 69
ps (``u_link_5``) to 773 ps (``u_link_0``), while the top's registers get
``scan_clk`` through its clock mux and the ``core_clk`` spine at about 964
ps on average. ``u_link_5``'s ``tx_data`` outputs then miss hold by 335.4
ps and its ``rsq_data`` into the top's resequencer by 525.1 ps. The views
need a ``scan_clk`` distribution balanced with the spine before they can
go into the flow.

Two further findings keep the change out of the committed flow. With
``scan_clk`` defined as a clock in ``func`` and the partitions' pins
disabled, sign-off's crossings check counts 2,368 unlisted crossings
(``core_clk`` into ``core_clk`` and ``scan_clk`` at every partition input).
Held at 0 by case analysis instead, ``scan_clk`` passes crossings, but the
flow's stage check then lists the eight partition ``scan_clk`` pins as
unclocked, and the net gets neither repair nor a tree. The audit part of
sign-off's timing group (sdc, exceptions, constrained) timed out after 60
minutes on both runs, so S8 has no verdict on those checks.

5 T25: the detailed route without non-default rules
===================================================

The partition's detailed route took a sixth of the time once its tree was
built without the non-default rule (run record P9, section 5). The top has
19 nets with a rule: the ``core_clk`` spine's nets (double width) and the
roots of the region trees. T25 cleared the rule from all 19 on T22's
repaired global routes and ran the router at 6 threads:

========================= ============================ ============================
First pass                T23 (rules kept, 11 threads) T25 (no rule, 6 threads)
========================= ============================ ============================
violations                18,507                       16,976
on M5 to M7               1,968                        1,053
on M2                     9,190                        9,010
elapsed / processor time  37.4 min / 5 h 35 min        42.6 min / 4 h 05 min
peak memory               20.8 GB                      17.9 GB
========================= ============================ ============================

The later passes cleared the rest, and T25 ended with no violation by the
router's count after 2 h 02 min at 6 threads (11 h 31 min of processor
time, peak 18.8 GB). It is the first top route on the current RTL that the
router finished:

========== ============ ==============
Pass       Violations   Elapsed (min)
========== ============ ==============
0          16,976       42.6
1          2,418        56.2
2          1,631        15.8
3          36           6.0
4 to 6     2            0.6
7          0            0.9
========== ============ ==============

T10's router had left 3,180 after two passes. The run is a trial: the
committed routing stage still keeps the rules, and T25's database has had
no repair round. Its final stage, with P10's views and GDS and without the
repair rounds, read::

   6_final    setup SS   -101.2 ps   hold SS    -62.0 ps
   6_final    setup FF     74.9 ps   hold FF   -136.7 ps
   6_final tree core_clk   SS          7321     455.7     844.6     752.2     388.9

against T22's one-pass route (rules kept): -101.4 ps, hold -32.6 ps at SS
and -109.1 ps at FF, and ``core_clk`` at the top's registers 406.0 to 776.5
ps. At the default width the spine adds about 50 to 70 ps of insertion, so
the next route keeps its double width on the spine alone, or routes the
spine first as special wiring, and clears the rule on the region roots.

.. image:: images/t25_layout.png

Sign-off S10 ran the routing, slack and electrical checks on T25's final
database (``--only routing,slack,electrical -j 12``, from a work tree at
f569b90 with P10's views). Its routing check found one violation, a corner
spacing on M2 at (451.5, 134.1) um, where S2 on T10 had found 2,810. Its
other figures, SS unless named:

======================================= ============== ==================
Figure                                  S7 on T22      S10 on T25
======================================= ============== ==================
routing rule violations                 not judged     1
setup, ``func``                         -101.4 ps      -101.2 ps (145)
output setup, ``func``                  -49.0 ps       -64.2 ps (163)
hold, ``func``, FF                      -109.1 ps      -136.7 ps (1,143)
hold, ``shift``                         -681.1 ps      -728.4 ps (298)
output hold, ``shift``                  -747.7 ps      -801.7 ps (544)
slew over the limit                     179 pins       186 pins
port buffers missing                    1,066          1,066
======================================= ============== ==================

The worst slew (3.1 ns) is at ``_48165_/A``, the input of the top's
``scan_clk`` AND gate, on the unbuffered ``scan_clk`` net. The timing and
electrical misses are those that the repair rounds, a balanced
``scan_clk`` distribution and the port buffers are to remove; none has run
on T25.

The rule explains the spine's share only. Nine in ten of the first pass's
violations lie on M2 to M4 in the central logic, where the top's own cells
stand at 30 to 42% of the area between x = 450 and 750 um and the strip's
east-west channels cross.

6 The grid over the SRAM groups
===============================

S7 traced the worst drop at the SRAM groups to M6 (5.9 mV on VDD, 5.7 mV on
VSS) and to M8 and M9 on the way to the nearest bump (run record T17,
section 7). Commit a563dde gives each SRAM a macro grid of its own on M5
(0.216 um at 1.35 um), M6 (0.544 um at 2.7 um) and M7 (0.544 um at 2.0 um),
joined to the core's M8, and adds a second row of extra bumps over each
group at y = 116 um beside the row at y = 148 um, each row the regular
pattern shifted by 25 um. The grid was rebuilt on T22's placed database and
analysed with OpenROAD's own static analysis (``analyze_power_grid``, SS,
sign-off's layer resistances, each SRAM at 10.5 mW, the bumps as the
configuration's source points), before and after:

=========================== ============= =============
Worst drop at an SRAM (mV)  T22's grid    a563dde
=========================== ============= =============
VDD                         19.2          7.5
VSS                         21.9          10.5
=========================== ============= =============

The baseline agrees with S7 within 0.1 mV. What remains is mostly M8 run
sideways to the nearest bump strap (5.5 and 5.8 mV). The grid outside the
two group windows is unchanged, the floorplan check passes, and the
supply-pin check of the flow passes. Over each group the supply metal takes
22% of the M5 tracks, 21% of M6 and 32% of M7 (10%, 17% and 12% before);
over the central logic nothing changes. No routed top, deck check or
sign-off ir run has been made on it. The extra bumps stand 16.3 um from the
row at y = 132 um, as the single extra pair did.
