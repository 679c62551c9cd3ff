=============================================
T3: top clock tree and a congested global route
=============================================

1 Run
=====

The placed top of run T2 was taken through the clock stage and into the
routing stage. The partition was represented by views written from its
clock-tree database before its own timing repair (``core_clk`` insertion
290 to 365 ps at SS), so the top's figures below are estimates. Every
OpenROAD session ran with 6 threads.

2 Clock tree
============

The tree builder put the eight partition pins on a macro tree and the
top's 7,142 registers on a register tree, and delayed the register tree by
12 buffers so that each partition pin leads by the partition's own
insertion. The SRAM clock pins were held off the tree and hung on the
nearest leaf of their resequencer's registers afterwards. The worst
register clock path at SS read::

   24.1   core_clk (in)
   82.6   _38984_/Y (AO21x1_ASAP7_75t_L)      clock mux, 160 ps slew
  ~180    delaybuf_0 .. delaybuf_11           partition balance
  ~390    clkbuf_0 .. clkbuf_6 (15 levels)    register H-tree
   34.1   clkbuf_leaf_143_core_clock_regs/Y
  ---------
  693.3   at the flop

The partition pins were reached at 401 to 499 ps, because the macro tree
spans the 1,050 um row from the north-centre port. With the partition's
own 365 ps, every flop of the hierarchy lies near 800 ps, which is over
the 600 ps insertion target. Two tree settings were tried on the placed
database before repair (register latency median at SS):

========================================== ============ =================
Tree setting                                Median (ps)  Partition pins (ps)
========================================== ============ =================
Stock, sink clustering                      828          401 to 499
Buffers every 100 um, branches at 60 um     900          417 to 514
Clusters of 30 within 60 um                 780          329 to 506
========================================== ============ =================

None reaches the target, since the partition pins alone take 400 ps or more.
The mux was sized up to AO21x2, and the stock setting was kept. The target
needs a spine of its own along the partition row, which drives each
partition pin from a pre-placed buffer at a known delay.

The clock stage then ended with these figures::

   4_cts      WNS   -455.5 ps   TNS    -8761.7 ps
   4_cts      hold SS      6.7 ps
   4_cts      hold FF      5.0 ps
   [INFO RSZ-0032] Inserted 9898 hold buffers.
   [INFO RSZ-0032] Inserted 2835 hold buffers.      (SRAM inputs)

The worst setup path ran from a lockup latch on ``core_clk`` into a
partition's ``scan_in[0]``, which the partition times against ``tx_clk``.
In functional mode that pin reaches only a scan input, so the functional
constraints now bound it as a crossing. The rest were ``scan_in`` port
paths, which the flow times in functional mode because it leaves
``scan_en`` free.

3 Global route
==============

Global routing of that database did not converge. With the layer
adjustments of the routing script and no congestion iterations it read::

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2       2173965   478875     22.03          57013
   M3       3718935   423474     11.39         104914
   M4       3108235   683004     21.97          48464
   M5       3029480   194015      6.40          25421
   M6       2551497   470006     18.42           8010
   M7       2571359     9841      0.38              1
   Total   17153471  2259215     13.17         243823

Lighter adjustments (0.15 on M2 down to 0.05 on M7) still left 180,278.
The map below sums the router's overflow in bins of 25 by 8 um (a dot is
under 20, ``o`` under 200, ``#`` more). The partitions occupy y = 8.6 to
80.8 um, and the SRAM groups stood at y = 101.5 to 135.1 um, x = 511 to
712 um.

.. code-block:: text

     120 |                      ..                         |
     112 |                    o### #oo.                    |
     104 |                  o.######### .                  |
      96 |                  #o#########. ..                |
      88 |                ..#o########o.. .                |
      80 |   ..o...........ooo########o.. .      .......   |
      72 | oooooooooo. oooo.oo########oo oooo. o.ooo.oooo. |
      64 | oooo. oooo. o.oo..ooo#oooooo. oooo. oooo. oooo. |
      56 | oooo. oooo. oooo. oooo  o.oo. oooo. oooo. oooo. |
      32 | oooo. oooo. oooo. oooo  o.oo. oooo  oooo. oooo. |
       8 | oooo. oooo. oooo. oooo  o.oo. o.oo. o.oo. oooo. |

Two causes show in it:

- The channels of all eight partitions met at the central logic in the
  20 um band between the partition row and the SRAM groups, where the
  placer had packed the selector and resequencers to its target density
  of 0.60. Every ``#`` bin lies there (R8).
- Every bin over the partitions held hold buffers on ``rx_data`` nets. The
  partition's view asked for hold delay at its lane pins, the top's hold
  repair added it, and with no rows near the south edge the buffers were
  placed in the strip, so each net climbed over the partition, where only
  M7 is open.

4 Fix
=====

The SRAM groups now stand against the north edge of the core, which leaves
35 um below them for the channels, and the placement density was lowered to
0.40 so that the central logic spreads along the strip. The lane nets
(``rx_data``, ``tx_data``, the lane and link clocks and resets) are set
``dont_touch`` before the tree, because their hold delay belongs next to the
partition's pins. A hold miss that remains on them is the partition's.

5 Not checked
=============

Detailed routing was not started on this database, because of the
overflow.
