=====================================
P1: first placement of the partition
=====================================

1 Run
=====

The partition ``ilb_link`` was synthesized from the full RTL at
``DESKEW_DEPTH`` 8 and taken through floorplan, global placement, repair and
detailed placement with ``make place LEVEL=ilb_link`` (8 threads). The clocks
were ideal and scan flops were not yet swapped in.

2 Results
=========

The figures below are from the stage logs of this run.

================================ ==============================
Figure                           Value
================================ ==============================
Cells after synthesis            23,733 (planned 21,000)
Cell area after synthesis        4,386 um2 (5,108 with scan flops)
Flops                            9,884 scan-ready, 22 reset synchronizer, 32 clock gates
Die                              141.4 x 72.7 um
WNS / TNS after global placement +172.8 ps / 0
WNS / TNS after detailed place   +63.0 ps / 0
SLVT share                       0%
================================ ==============================

The worst register path ran from the transmit FIFO's write pointer through
its full compare and write-enable decode into the FIFO entries, 11 logic
levels and 885.7 ps. The next were the ``rsq_data`` outputs at +173 ps.

3 Diagnosis and fix
===================

The full flag was computed from the synchronized read pointer in the same
cycle as the write, and it gated every entry's enable. ``ilb_async_fifo`` now
registers the full flag from the count after the current write. The read
pointer only moves on, so the registered flag is at worst one cycle late to
clear. The pointer was also split into a Gray register and a binary copy of
its low three bits, because synthesis had merged the Gray top bit into the
binary counter's top flop and that bus bit arrived about 100 ps late.

The cell count came in 13% over the planned 21,000. ``DESKEW_DEPTH`` was then
set to 6, the depth in its range that comes nearest the plan.

4 Not checked
=============

No clock tree, routing or sign-off was run on this database, and the
electrical report still listed slew violations (up to 757 ps against
320 ps) that the flow's later repair steps address.
