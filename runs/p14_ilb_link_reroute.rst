==========================================================================
P14: the partition with its last round routed again in full; S23 passes
==========================================================================

1 Runs
======

=== ============================================================================
Run What it did
=== ============================================================================
P14 ``make views THREADS=6`` from an empty build folder on a new machine,
    with the flow of commit e270f60: the partition's chain now ends its
    four repair rounds with a full detailed route of the last round's
    database from its guides (``flow/lib/reroute.tcl``), as the top's did
    in run T38, before the final stage and the views.
S22 The whole sign-off of the partition on P14
    (``signoff run signoff/ilb_link.toml --record -j 3``).
S23 The same run again after the two pending rows that S22 found stale
    were removed; recorded in ``runs/signoff.csv``.
=== ============================================================================

The first start of P14 ran its synthesis, placement, clock tree and
routing stages with the flow of commit 84d88d6 and was stopped after its
routing stage; the restart took those stages as they were, because their
inputs had not changed. The repair rounds' script changed while P14's
first start ran its ``shift`` round, which then stopped on a Tcl parse
error in a half-edited copy of the script; the restart ran every round
again on the committed script.

2 Figures
=========

The flow's own figures on the rounds' parasitics (the rounds route their
changed nets; the full route comes after them):

============================= =========== =========== =========== ===========
Round                         ``func``    ``shift``   hold        ``func``
============================= =========== =========== =========== ===========
setup ``func`` SS after       +8.7 ps     --          --          +8.7 ps
hold ``func`` FF after        +5.8 ps     --          --          +5.8 ps
hold ``shift`` SS before      --          -182.1 ps   -10.4 ps    --
hold ``shift`` SS after       --          -13.3 ps    +34.7 ps    --
hold ``shift`` FF after       --          -19.3 ps    +11.1 ps    --
router violations left        0           35          27          0
============================= =========== =========== =========== ===========

The full route (``5_reroute``) destroyed 31,391 wires and routed the
database from its guides in seven passes: 11,761; 1,638; 980; 28; 4; 4
and 0 violations, in 13 min 17 s at 6 threads, peak 5.3 GB. The final
stage then read setup +3.4 ps at SS and hold +4.9 ps at FF in ``func``
(flow figures on its own extraction).

Sign-off S22 on P14 read every check as passing except routing and drc,
each of which reported that nothing failed under its pending row. With
those rows removed, S23 reads **SIGNOFF PASS** (27 checks pass; frozen,
macros, antenna, rebuilt, levels, faults and record do not apply):

=============================== ==============================================
Check                           S23 on P14
=============================== ==============================================
setup ``func`` SS               +3.4 ps (``rsq_grant_port_q`` to ``rsq_data[30]``)
hold ``func`` FF                +4.9 ps
hold ``shift`` SS, TT, FF       +14.2 ps, +8.9 ps, +2.8 ps
setup ``shift`` SS              +4,798.1 ps
routing                         0 violations, 0 shorts, 0 opens of 31,391 nets
drc                             clean in the windows drawn
lvs                             pass
IR drop                         0.40% VDD, 0.41% VSS (limit 0.6%)
electrical                      no slew, capacitance or port-buffer miss
=============================== ==============================================

Against S9 on P10 (the same rounds without the full route): routing from
168 rule violations to none, drc from 50 to none, setup +8.7 to +3.4 ps,
``shift`` hold at FF +3.4 to +2.8 ps. The corner spacings that the rounds'
own routing left between a net that it routed and one that it held (run
record P9, section 2) are gone once every net is routed in one pass.

.. image:: images/p14_layout.png
   :width: 100%

The picture is the final stage's view of the partition's GDS.

3 Times
=======

At 6 threads from an empty build folder: synthesis to the clock tree
5 min, routing stage 16 min, extraction 1 min, the four rounds 3, 8, 8
and 4 min, the full route 15 min, the final stage and GDS 2 min, the six
timing views and the abstract 4 min: about 66 min to the views. S23 took
25 min at ``-j 3`` beside the top's flow.

4 Not run
=========

Flat timing, the clock and Gray reports and the IR sum on P14, which need
the top's final database.
