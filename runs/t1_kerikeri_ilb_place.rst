==================================
T1: first placement of the top
==================================

1 Run
=====

The top ``kerikeri_ilb`` was synthesized with ``ilb_link`` as a black box
(32,497 cells of its own against the planned 19,000) and taken through the
floorplan (die 1,211 x 164 um, strip 74 um deep, channels 9.07 um) and global
placement with the partition views of run P1.

2 Results
=========

Global placement converged, but timing read -3,429.6 ps WNS and -3.13e6 ps
TNS at SS. Detailed placement then stopped with::

   [ERROR DPL-0033] detailed placement checks failed.

3 Diagnosis
===========

The worst paths ran from the central ``rsq_grant_*`` registers into the
partitions. The partition's timing view had been written before the
partition's clock tree, so its clock net was unbuffered and the view carried
6.8 ns of ``core_clk`` delay. The views are to be written from the partition's
clock-tree database.

The placement check failed on endcap cells inside the channel placement
blockages between partitions, because the blockages were created before the
tap and endcap cells were inserted.

4 Not checked
=============

No clock tree, routing or sign-off was run at the top in this run.
