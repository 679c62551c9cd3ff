==========================================================================
P16: the partition rebuilt on the mended RTL; S26 and S27
==========================================================================

1 Runs
======

=== ============================================================================
Run What it did
=== ============================================================================
P16 ``make views THREADS=6`` from an empty build folder on a new machine,
    on the RTL of commit 2ecb811 (window totals sent again, stale staged
    totals left out of the header, the CRC-run fault, the crossing core
    side taken through a synchronizer) with the flow of commit e270f60.
S26 The whole sign-off of the partition on P16
    (``signoff run signoff/ilb_link.toml --record -j 3``), with the bench of
    commit 9dbb888, which holds the tests of the mends.
S27 The same run on the same database after the bench checks on link 0 of
    commit 2de475a; recorded in ``runs/signoff.csv``.
=== ============================================================================

2 Figures
=========

Synthesis gives 23,398 cells (P14: 23,366). The flow's own figures on the
rounds' parasitics, then the full route of the last round:

============================= =========== =========== =========== ===========
Round                         ``func``    ``shift``   hold        ``func``
============================= =========== =========== =========== ===========
setup ``func`` SS before      -5.5 ps     --          --          -0.3 ps
setup ``func`` SS after       -0.2 ps     --          --          +7.9 ps
hold ``func`` FF after        +6.3 ps     --          --          +6.4 ps
hold ``shift`` SS before      --          -193.3 ps   -2.5 ps     --
hold ``shift`` SS after       --          -4.8 ps     +34.4 ps    --
hold ``shift`` FF after       --          -15.7 ps    +11.6 ps    --
router violations left        2           48          21          0
============================= =========== =========== =========== ===========

The full route (``5_reroute``) destroyed 31,335 wires and routed the
database from its guides with 0 violations. The final stage read setup
+7.0 ps at SS and hold +6.4 ps at FF in ``func``.

S26 passed 26 checks and failed one, mutants: 24 of 30 caught in the draw
over all modules, against 26. Of the six survivors, three sat in the
mended logic of link 0 (``run_other_type_q``, ``stale_q[2]``, lane 3's
crossing reset) and one in the serializer's start, none of which the bench
exercised on link 0, the only copy that the partition's configuration
mutates. Commit 2de475a added checks on link 0 to runs crc_error and
single_link (a CRC-error run whose later errors read training, staged flits
kept through training, whole flits after idle fill), and S27 on the same
database reads **SIGNOFF PASS** (27 checks pass; frozen, macros, antenna,
rebuilt, levels, faults and record do not apply):

=============================== ==============================================
Check                           S27 on P16
=============================== ==============================================
setup ``func`` SS               +7.0 ps
hold ``func`` FF                +6.4 ps (SS +11.6 ps, TT +9.7 ps)
hold ``shift`` SS, TT, FF       +11.6 ps, +9.7 ps, +6.4 ps
setup ``shift`` SS              +860.9 ps
routing, drc, lvs               clean
IR drop                         0.37% VDD, 0.41% VSS (limit 0.6%)
coverage                        98.4% lines, 97.6% branches
mutants                         27 of 30 (all), 16 of 20 (control)
=============================== ==============================================

Surviving mutants: the staging queue's full test (the selector never
sends into a full queue), lane 1's clock inverted (the elastic buffer
takes the same words half a cycle later) and lane 3's crossing reset held
released (the lane's buffer then reports an empty-buffer error one cycle
later, which untrains the receiver as the reset would); no check at the
ports tells them apart.

.. image:: images/p16_layout.png
   :width: 100%

The picture is the final stage's view of the partition's GDS.

3 Times
=======

At 6 threads: 57 min from an empty build folder to the views. S26 and S27
took 26 min each at ``-j 3`` beside the top's flow.
