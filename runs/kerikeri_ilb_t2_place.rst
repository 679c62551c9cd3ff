==========================================
T2: top placement with the channel rows cut
==========================================

1 Run
=====

The top ``kerikeri_ilb`` was taken again through floorplan, scan flop swap,
global placement, chain stitching and detailed placement, against an
abstract of the partition at ``DESKEW_DEPTH`` 6 (140.46 x 72.15 um). The
netlist was that of run T1. Every OpenROAD session ran with 6 threads.

2 Cause
=======

Run T1 stopped in detailed placement with::

   [WARNING DPL-0004] Placed in rows check failed (3780).
    PHY_EDGE_ROW_0_2_Left_276
   [ERROR DPL-0033] detailed placement checks failed.

The floorplan kept full-width rows under the partition row. The tap step
cut them only at the partitions, so short row pieces stayed in every
9 um channel and took endcaps. Those endcaps lay inside the channel
placement blockages, which the placement check refuses.

3 Fix
=====

The floorplan now removes every row below the top edge of the partition
row, plus a 2.16 um band above it that keeps the partitions' north-edge
pins clear. Rows remain only in the strip, so no tap or endcap can land in
a channel. The channels are still placement blockages. The ``core_clk``
port is fixed at the middle of the north edge, where the tree starts.

The first stitch after this fix stopped with::

   scan: u_link_0/scan_in[0] is not wired to a scan_in port

Timing-driven global placement had buffered the ``scan_in`` nets, so the
stitch no longer found the port on the partition's chain input. The
``scan_in`` nets are now kept free of buffers until the stitch.

4 Results
=========

The figures below compare the two runs.

=============================== ================== ==================
Figure                          T1                 T2
=============================== ================== ==================
Die                             1,211.3 x 164.2 um 1,211.3 x 164.2 um
Channels                        9.07 um            9.88 um
Strip depth                     74.2 um            74.7 um
Rows (after cuts)               3,326              1,386
Endcaps / taps                  4,412 / 5,949      536 / 5,972
Detailed placement              DPL-0033           legal
Scan chains                     none               8 of 896 flops, 10 lockups
Utilization                     51%                51%
=============================== ================== ==================

Timing at this stage (-3,450 ps WNS at SS) still rests on the partition's
view from before its clock tree, which carries 6.8 ns of ``core_clk``
delay, and is not a figure of the design.

5 Early sign-off
================

``signoff run --early`` on the placed database passed ``lock``,
``placement`` (taps) and ``constrained``. It failed ``sdc`` because the scan
ports had no budget in the configuration, and ``exceptions`` because one
crossing bound read the section title as its reason. Both were corrected
after this run, together with a small functional budget on the scan ports
in place of the fabric budget.
