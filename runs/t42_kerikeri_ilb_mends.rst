==========================================================================
T42: the top rebuilt on the mended RTL; S28 and S29
==========================================================================

1 Runs
======

=== ============================================================================
Run What it did
=== ============================================================================
T42 ``make kerikeri_ilb.final THREADS=12`` from an empty top build folder
    on partition P16 (run record P16), on the RTL of commit 2ecb811 with the
    flow of commit da06503: synthesis to the routing stage, the four
    guides-only repair rounds with their merges, one full detailed route
    of the last round's database, and the final stage.
S28 The whole sign-off of the top on T42's final database
    (``signoff run signoff/kerikeri_ilb.toml --record -j 14``).
S29 The same run after the pending rows were brought up to S28's figures;
    recorded in ``runs/signoff.csv``.
=== ============================================================================

Reports (``make reports`` targets, one by one beside S28) ran on T42 and
P16: the four-state check on the RTL and on both final netlists, the scan
shift flush through both final databases, flat timing, the clock, Gray,
SLVT-share, utilization and reserved-track reports, and, after S29, the
summed IR drop.

2 Figures
=========

Synthesis gives 33,991 cells of the top's own (T41: 33,899); the selector's
refresh adds a counter, a domain pointer and eight flags. The flow's own
figures, the first round on the routing stage's extraction and the later
ones on their input's merged parasitics (the report at the end of a guides
round reads global-route estimates for every net and is not used):

============================== ============ ============ ============ ============
Before the round               ``func``     ``shift``    hold         ``func``
============================== ============ ============ ============ ============
setup ``func`` SS              -148.3 ps    --           --           -33.3 ps
hold ``func`` SS               -67.4 ps     --           --           +10.4 ps
hold ``func`` FF               -121.1 ps    --           --           +5.1 ps
hold ``shift`` SS              --           -695.6 ps    -137.6 ps    --
hold ``shift`` FF              --           -468.3 ps    -90.3 ps     --
============================== ============ ============ ============ ============

The full route destroyed 49,028 wires and routed the database from its
guides in eight passes (19,235; 2,770; 1,821; 53; 12; 11; 11 and 0
violations). The final stage read setup -12.7 ps (TNS -49.9 ps) at SS and
hold +8.5 ps at SS and -3.5 ps at FF in ``func``.

S28 passed 25 checks; routing, drc, lvs, levels, mutants and coverage among
them. It failed only on clocks, whose pending row it found stale: port skew
on ``core_clk`` now reads 27.3, 35.6 and 48.0 ps at SS, TT and FF against
50 (S25 on T41: 50.9 ps at FF). The row was removed and the other rows
brought to S28's figures, and S29 on the same database reads the verdict
given in section 4. The figures, against S25 on T41:

============================== ====================== ======================
Check                          S28 on T42             S25 on T41
============================== ====================== ======================
setup ``func`` SS              -8.2 ps (4 endpoints)  -50.2 ps (59)
output setup ``func`` SS       -4.2 ps                -5.8 ps
hold ``func`` FF               -7.0 ps (6 endpoints)  -26.9 ps (68)
hold ``func`` TT               +10.1 ps               -9.8 ps
hold ``shift`` SS, TT, FF      -136.4, -108.4,        -73.3, -61.5,
                               -101.3 ps              -63.2 ps
port skew ``core_clk`` FF      48.0 ps                50.9 ps
slews over 320 ps at SS        67 (worst 377.1 ps)    35 (377.9 ps)
lane ports without a buffer    1,064                  1,064
IR drop VDD, VSS               2.14%, 1.79%           2.13%, 1.79%
routing, drc, lvs              clean                  clean
============================== ====================== ======================

The worst ``func`` setup path now runs from the register port's
``access_address[3]`` into ``u_registers.link_value_q[15]``, the worst
``func`` hold from ``out1_ready`` into ``u_resequencer_1.u_egress.count_q``.
The selector paths that set T41's setup (``dispatch_valid_q`` to
``order``) are no longer among the misses. The ``shift`` hold at the
partitions' ``rx_data`` inputs grew by 63 ps at SS (worst ``rx_data_10[1]``
into ``u_link_2``, 513 endpoints); these nets still run from the die's edge
straight into the partitions with no row for a hold buffer. Which of the
partition's rebuilt input paths or the top's rounds moved it has not been
traced.

Project reports on T42 with P16:

============================== ==============================================
Report                         Result
============================== ==============================================
four-state, RTL and netlists   pass at both levels (top: ``in0_ready``,
                               ``in1_ready``, ``out0_valid``, ``out1_valid``,
                               ``reg_ack``; partition: 11 one-bit outputs)
scan shift flush               pass: 4 chains per partition, 8 through the top
flat timing                    setup -18.3 ps ``func`` SS, -11.1 ps ``shift``
                               SS; hold -12.1 ps ``func`` SS, -15.0 ps ``func``
                               FF, -64.0 ps ``shift`` SS, -64.7 ps ``shift``
                               FF; ``rx_data`` hold at FF +35.5 ps (misses)
clock report                   insertion 857.2 ps at SS against 600 (miss);
                               hierarchy skew 91.1 ps SS, 93.2 ps FF; inside
                               a partition 38.9 ps
Gray report                    334.8 ps and 38.0 ps spread at SS, pass
SLVT share                     0.3% partition, 0.5% top, pass
utilization                    54.2% and 51.9% at the start, pass
reserved M6 tracks             3,402 spans, none used, pass
============================== ==============================================

.. image:: images/t42_final.png
   :width: 100%

The picture is the final stage's view of the merged GDS.

3 Times
=======

At 12 threads: synthesis to the clock tree 8 min, routing stage 46 min,
rounds with their merges 16 min, the full route 33 min and the final stage
with the GDS 2 min, 1 h 46 min in all. S28 took 37 min at ``-j 14``; the
reports ran beside it at 2 threads, flat timing alone 64 min.

4 Verdict
=========

S29 reads **SIGNOFF OPEN** (not signed off): 26 checks pass, and slack,
electrical and ir are open under their pending rows with the figures of
section 2. The summed IR drop with P16's S27 is 2.52% on VDD and 2.21% on
VSS against 2% (misses).

5 Not run
=========

No ECO on the routed database was written for the last ``func`` misses
(four setup and six hold endpoints, none worse than 8.2 ps). ``make
handoff`` was not run on T42.
