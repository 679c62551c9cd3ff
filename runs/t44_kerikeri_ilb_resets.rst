==========================================================================
T43 and T44: the top on the transmit-reset mends and P18; S32
==========================================================================

1 Runs
======

=== ============================================================================
Run What it did
=== ============================================================================
T43 ``make kerikeri_ilb.final THREADS=12`` from an empty top build folder on
    P17. Stopped in its routing stage when sign-off S30 showed that P17
    needed the tie stage, since P18's views replace P17's.
T44 The same command on P18 (run record P18), on the RTL of commit b493dc4
    with the flow of commit 4086a7a, whose top repair rounds now repair
    slews with a 20% margin (commit 775888d): synthesis to the routing
    stage, the four guides-only repair rounds with their merges, one full
    detailed route of the last round's database, and the final stage.
S32 The whole sign-off of the top on T44's final database
    (``signoff run signoff/kerikeri_ilb.toml --record -j 11``).
=== ============================================================================

2 Figures
=========

The flow's own figures, the first round on the routing stage's extraction
and the later ones on their input's merged parasitics (the report at the
end of a guides round reads global-route estimates for every net and is not
used), against T42's:

============================== ============ ============ ============ ============
Before the round               ``func``     ``shift``    hold         ``func``
============================== ============ ============ ============ ============
setup ``func`` SS              -85.1 ps     --           --           -142.6 ps
hold ``func`` SS               -71.2 ps     --           --           -51.0 ps
hold ``func`` FF               -118.7 ps    --           --           -30.1 ps
hold ``shift`` SS              --           -780.2 ps    -109.9 ps    --
hold ``shift`` FF              --           -485.8 ps    -88.2 ps     --
T42, setup ``func`` SS         -148.3 ps    --           --           -33.3 ps
T42, hold ``func`` FF          -121.1 ps    --           --           +5.1 ps
============================== ============ ============ ============ ============

The first ``func`` round's slew repair with the 20% margin found 380 slew
violations and inserted 403 buffers in 365 nets. The later rounds added
158, 80 and 53 hold buffers. The last round started 109 ps worse in setup
than T42's.

The full route destroyed 46,041 wires and routed from the guides in its
ten passes to 331 violations (24,067; 5,497; 4,562; 1,214; 661; 552; 457;
412; 404; 331), where T42's reached 0 in eight. All 331 lie in one window
of about 6 by 2 um at x = 583 to 589 um, y = 147 to 148 um, on the strip's
north edge at its centre. The region from x = 500 to 610 um above y = 130
um holds 8,744 cells, 2,779 of them hold buffers. The final stage read setup
-62.0 ps (TNS -7,168.1 ps) at SS and hold -17.2 ps at SS and -26.7 ps at FF
in ``func``, and no slew miss.

S32 on T44, against S29 on T42:

============================== ====================== ======================
Check                          S32 on T44             S29 on T42
============================== ====================== ======================
setup ``func`` SS              -62.0 ps (449          -8.2 ps (4 endpoints)
                               endpoints)
output setup ``func`` SS       -0.4 ps                -4.2 ps
hold ``func`` SS, TT, FF       -17.2, -17.2,          met, +10.1,
                               -26.7 ps               -7.0 ps
hold ``shift`` SS, TT, FF      -65.3, -61.5,          -136.4, -108.4,
                               -66.0 ps               -101.3 ps
slews over 320 ps              none                   67 at SS
lane ports without a buffer    1,064                  1,064
IR drop VDD, VSS               2.16%, 1.79%           2.14%, 1.79%
routing                        331 violations         clean
port skew ``core_clk`` FF      59.9 ps                48.0 ps
lvs                            49 shorts              clean
drc                            34 markers             clean
bench, coverage, mutants       pass (mutants 28 of    pass (30 of 30, 20 of
                               30, 19 of 20)          20)
============================== ====================== ======================

The worst ``func`` setup path runs from ``u_resequencer_0.xfer_valid[6]``
into an SRAM's ``wdata_in[55]``; the worst ``func`` hold from
``u_link_4``'s ``rsq_data[110]`` into ``u_resequencer_0.xfer_data[622]``.
The routing violations, shorts and drc markers all lie in the one window
named above. The 20% slew margin removed every slew miss. T44 differs from
T42 in the partition (P18 against P16, on the new RTL) and in that margin;
which of them moved the top's setup, hold and clock figures has not been
isolated. One surviving mutant of the full draw sits in the lane buffers'
copy of the kept read pointer, which their write side never reads.

Project reports on T44 with P18:

============================== ==============================================
Report                         Result
============================== ==============================================
four-state, RTL and netlists   pass at both levels
scan shift flush               pass at both levels
flat timing                    setup -104.3 ps ``func`` SS; hold -84.8 ps
                               ``func`` SS, -76.2 ps ``func`` FF, -63.1 ps
                               ``shift`` SS, -69.2 ps ``shift`` FF; every
                               ``rx_data`` hold at FF met (misses)
clock report                   insertion 995.2 ps at SS, 641.6 ps at FF
                               against 600; hierarchy skew 265.4 ps at SS,
                               191.6 ps at FF against 100 (misses)
Gray report                    331.7 ps and 51.9 ps spread at SS, pass
SLVT share                     0.4% overall, 1.7% top, pass
utilization                    51.9% at the start, pass
reserved M6 tracks             pass
============================== ==============================================

3 Causes of the misses that grew in T42
=======================================

T42 left two misses worse than T41, and both were traced on T42's database
with one corner loaded per session.

The ``shift`` hold at the partitions' ``rx_data`` inputs (-136.4 ps at SS
in S29, -73.3 ps in S25 on T41) comes from the clock, not the data. The
input budget counts from the mean ``scan_clk`` arrival at the top's
registers, but the partitions hang behind a scan gate on the spine, and
their ``scan_clk`` tree is about 140 ps longer than their ``core_clk`` tree
(SS view: 424 to 491 ps against 285 to 345 ps). T42's rounds balanced the
top's regions to 821.6 ps where T41's reached 832.9 ps, so the top's
registers came about 55 ps earlier (799.7 to 857.2 ps against 850.9 to
914.9 ps) and the latest partition 10 ps later. That change fixed the
hierarchy skew (183.8 to 91.1 ps) and cost this hold 63 ps. The worst path
launches at ``u_resequencer_0.xfer_data[939]`` at 815.1 ps and reaches
``u_link_2`` over an 8.7 um port net with no cell on it, and the capture
clock arrives at 612.7 ps at the partition pin plus the partition's own
333.1 ps hold arc. No row lies below y = 83.4 um, so the rounds cannot
place a hold buffer on these nets (RSZ-0064). The partition's views are
right: the FF view's ``rx_data`` hold arc is 188.0 ps against 333.1 ps at
SS, and each view is written in a session of its own. A row band between
the die's south edge and the partitions, with about 115 ps at FF on each
``rx_data`` net, is the remedy; ``func`` setup on those inputs has 429 ps at
SS to pay for it.

The slews (67 pins over 320 ps at SS in S29, 35 in S25) lie on 26 long top
nets, none of them a lane port: selector ``channel_data`` gates, inverters
and scan flop outputs toward partition pins, and placement buffers, 92 to
216 um long. The full route after the last round raised their capacitance
by up to 54% through coupling to new neighbours, some of them nets that the
rounds had added. The rounds had repaired them to 320 ps itself (41 of the
67 pins lay within 10 ps of it), and nothing repairs after the full route.
Commit 775888d therefore repairs slews with a 20% margin in each ``func``
round, which T44 carries.

.. image:: images/t44_final.png
   :width: 100%

The picture is the final stage's view of the merged GDS.

4 Times
=======

At 12 threads: synthesis to the clock tree 8 min, routing stage 41 min,
rounds with their merges 19 min, the full route 45 min and the final stage
with the GDS 1 min, 1 h 54 min in all. S32 took 43 min at ``-j 11``,
and the reports ran beside it at 4 threads.

5 Verdict
=========

S32 reads **SIGNOFF FAIL** (not signed off): 22 checks pass. Routing, lvs
and drc fail on the one window of routing violations, and clocks on port
skew, 59.9 ps at FF against 50 (S29: 48.0 ps), none of which had a pending
row in that run; slack, electrical and ir are open under their pending
rows. The pending rows now carry S32's figures, with rows for routing,
lvs, drc and clocks. The summed IR drop with P18's S31 is 2.54% on VDD and
2.14% on VSS against 2% (misses).

6 Not run
=========

No ECO on the routed database was written, neither for the routing window
nor for the ``func`` misses. ``make handoff`` was not run on T44. No top
run isolated the slew margin from the partition change.
