==========================================================================
T26 and T27: the top with gated scan_clk pins, and a repair round on T25
==========================================================================

1 Runs
======

T26 built the top from the synthesis stage on the RTL and flow of commit
52b7299 with the shift constraints of 790da3d, against P10's routed
partition with its views rebuilt in both modes (one corner a session). It
is the first top run with the partitions' ``scan_clk`` pins fed from the
top's ``core_clock`` behind one ``scan_mode`` gate per partition
(*Kerikeri-ILB Specification*, section 2.3) and the first whose routing
stage clears the non-default rule of the spine's and the region roots' 19
nets before the detailed router, as trial T25 did (run record T23,
section 5). T27 ran the ``func`` repair round of ``flow/lib/eco.tcl`` on
T25's routed database, on the flow of that time with the round's fix for
the spine's untouchable nets (commit cd4a9f9).

Neither run finished. T27 was stopped by the run's memory guard in the
detailed router's eighth pass, when T26's router and it together left less
than 2.5 GB free. T26 was in its detailed router's fourth pass when the
machine was replaced, which ended every run and emptied the build folders,
so neither left a database, a layout picture or a sign-off run. The figures
below are the runs' logs as they were read while the runs went on.

2 T26 stage by stage
====================

All stages ran at 6 threads, beside T27 until T27 stopped:

=========================== ================ ====================================
Stage                       Elapsed          Result
=========================== ================ ====================================
partition views (6)         5 min            both modes, one corner a session
synthesis                   40 s
floorplan                   20 s
placement                   8 min            stage check passes; notes 8 clock
                                             pins held constant by case analysis
clock tree                  9 min            spine of 7 buffers at y = 85.38 um,
                                             8 ``scan_mode`` gates on their
                                             partitions' spine leaves, regions
                                             balanced; 1,064 lane port buffers
                                             taken off
global route and repair     20 min           no overflow; WNS -39.8 ps at SS;
                                             hold -38.6 ps at SS, -106.0 ps at FF
detailed route, pass 0      46.8 min         20.9 GB (peak 22.8 GB)
detailed route, pass 1      54 min           2,248 violations (peak 23.8 GB)
detailed route, pass 2      14.6 min         1,698 violations
detailed route, pass 3      not finished     machine replaced
=========================== ================ ====================================

At global route the partitions' ``core_clk`` pins were reached at 389 to
405 ps at SS and 254 to 270 ps at FF (T22: 375.0 to 428.0 ps at SS), so the
eight gates on the spine leaves did not lengthen the spine, and the pins
now lie within 16 ps of each other. The pin delay still misses the budget's
290 ps (specification, section 10.1).

T25 had left 2,418 and 1,631 violations after the same passes (run record
T23, section 5). Had T26's later passes followed T25's, its route would
have taken about 2 h 10 min; that is an estimate, not a result.

3 ``shift`` on T26's clock stage
================================

Before routing, ``shift`` was timed on T26's clock stage with placement
parasitics at SS, with the both-mode views. The partitions' ``scan_clk``
pins are reached at 587 to 598 ps and their ``core_clk`` pins at 552 to
562 ps: the gate adds about 35 ps, and the partitions' scan and core clocks
now arrive within 46 ps of each other at every partition, where S8 had
found them 69 to 773 ps apart (run record T23, section 4).

The worst ``shift`` hold of that timing, -660 ps, is now the top's own:
``access_wdata[*]`` registers clocked by the ``reg_clock`` tree, which in
``shift`` gets ``scan_clk`` through its short mux while the launching
registers hang on the ``core_clock`` spine. The means is the one the
partition already uses: delay buffers on the scan input of the early
tree's mux (``balance_scan_trees`` in the ``shift`` round), with the top's
``reg_clock`` as the early tree and ``core_clock`` as the late one. It has
not been set for the top nor tried there.

4 T27: a ``func`` repair round on the routed top
=================================================

The round read T25's routed database with the flow's own extraction. Its
first try stopped after 16 minutes at ``global_route -end_incremental``
with ODB-0372, since the spine's nets are marked untouchable and the
round's held-wiring step has to disconnect their pins; the round now lifts
that mark around the held nets and restores it after reconnecting
(``route_again`` in ``flow/lib/eco.tcl``). The second try:

=============================== ======================================
Step                            Result
=============================== ======================================
before                          setup -101.2 ps at SS, hold -136.7 ps
                                at FF, 186 slew or capacitance misses
repair_design                   90 buffers on 85 nets
setup repair                    WNS -9.9 ps (202 endpoints)
hold repair                     38 buffers, stopped at -82.2 ps
                                (RSZ-0064: setup-limited, the selector
                                to the partitions' ``sel_data`` paths)
legalization                    6,312 cells
nets routed again               10,121
detailed route, pass 0          25 min, about 13,500 violations
detailed route, passes 1 to 3   about 391 violations left
detailed route, passes 4 to 6   about 334, about 4 min a pass
peak memory                     23.8 GB
=============================== ======================================

The round was stopped in pass 7, 1 h 51 min after it began. Two findings
follow. A repair round at the top costs about two hours and 24 GB, so it
cannot run beside the top's detailed route on this machine (47 GB), and
the chain's four rounds would take about eight hours after the route if
each took as long (an estimate from this one round). And the
hold that the round cannot repair lies on the selector to ``sel_data``
paths, where setup has no room: the repair reports those endpoints as
limited by setup, so these paths need more setup slack
(the selector's placement or a pipeline stage), not more rounds.

5 Not run
=========

No final stage, GDS, layout picture or sign-off run was made from T26 or
T27, and none of the checks that the review rows S1, S2, S3, S5, S6, S7
and S9 name have been judged on a routed top with gated ``scan_clk``
pins.

6 P11: the partition rebuilt on a new machine
=============================================

P11 built the partition from a clean build folder on the replacement
machine, at commit 790da3d and 6 threads, with ``make ilb_link.final`` and
``make views``. It read the same figures as P10 at its final stage, which
was built on the same RTL and flow settings on the earlier machine::

   6_final    setup SS      8.7 ps   hold SS     14.8 ps
   6_final    setup FF    226.5 ps   hold FF      5.8 ps
   6_final tree core_clk   SS          9074     296.4     343.6     327.8      47.2

The detailed router left no violation by its own count after the routing
stage and after the last repair round (35 and 27 after the ``shift`` and
hold rounds, which the last round cleared). Stage times, from the logs:

=============================== ============
Stage                           Elapsed
=============================== ============
synthesis                       29 s
floorplan                       20 s
placement                       2 min 49 s
clock tree                      3 min 14 s
routing (detailed: 22 min)      28 min 21 s
extraction                      18 s
repair round, ``func``          4 min 37 s
repair round, ``shift``         11 min 31 s
repair round, hold              12 min 7 s
repair round, ``func`` again    10 min 10 s
final stage and GDS             3 min 5 s
views (LEF, six Liberty views)  8 min 13 s
total                           1 h 25 min
=============================== ============

The repair rounds take 38 minutes, more than the routing stage.

Sign-off S13 ran every check on P11's final database (``signoff run
signoff/ilb_link.toml -j 6``, 24 min 53 s, not recorded). It gave the same
verdict as S9 on P10: SIGNOFF OPEN, 26 checks pass, routing (168 rule
violations: corner spacing on M2, M3 and M4 71, 80 and 1, end-of-line
keepout on M2 and M4 3 and 9, end-of-line spacing on M4 3, metal spacing on
M4 1) and drc (M2.S.6 16, M3.S.6 28, M4.S.2 6) open on their pending rows.
Slack, which S9 failed only on its stale pending row, passes.

7 T28: the top to its clock stage, and a ``shift`` probe
========================================================

T28 built the top from P11's views on the new machine, at commit 790da3d
and 6 threads, to its clock stage (``make kerikeri_ilb.cts``): synthesis
42 s, floorplan 18 s, placement 6 min, clock tree 8 min 28 s. It reads::

   3_place    WNS    -34.9 ps   TNS     -228.9 ps
   4_cts      WNS      2.2 ps   TNS        0.0 ps
   4_cts      hold SS      4.2 ps
   4_cts      hold FF      4.7 ps
   4_cts tree core_clk   SS          7321     344.5     695.4     642.9     350.9

On its clock stage, with placement parasitics at SS and the views of both
modes, a probe timed ``shift``, then ran the repair round's
``balance_scan_trees`` with ``reg_clock`` as the early tree and
``core_clock`` as the late one, and timed ``shift`` again. The probe is a
scratch script, not part of the flow:

============================================ ==================
``shift`` at SS, placement estimates         T28's clock stage
============================================ ==================
worst hold before                            -660.1 ps
``core_clock`` registers' mean arrival       848.4 ps
``reg_clock`` gap to that mean               646.9 ps
delay buffers on the reg mux's scan input    27 (BUFx2)
gap after, with 5 ps a buffer of wire        4.0 ps
worst hold after                             -218.9 ps
============================================ ==================

Both worst paths end at ``access_wdata[1]``'s D pin, launched from the
``reg_clock`` side and captured on ``core_clock`` at 918.5 ps, about 70 ps
past the tree's mean. What remains after the chain is that 70 ps and the
135 ps of wire that the chain is assumed to gain once routed; the round's
hold repair, which runs after the chain, is left to close it. The setting
is now in the top's repair round (``flow/kerikeri_ilb/eco.tcl``), and has
not run in a routed round.

T28's clock stage (``scripts/layout_picture.py`` on its DEF, M1 to M7,
supply metal and placed cells; the eight partitions drawn from their
abstract along the south edge, the two SRAM groups at the north edge):

.. image:: images/t28_cts.png
