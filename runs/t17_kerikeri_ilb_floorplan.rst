==============================================================
T17 to T22: the SRAM groups out of the strip's centre
==============================================================

1 Runs
======

Runs T17 to T22 take T14's netlist (the RTL of commit 344b29d) and P7's
routed partition views through floorplan, placement, the clock stage and
global routing, one session a stage at 4 threads. They differ from T14 in
the floorplan of the SRAM groups and, from T20 on, in the clock stage. The
record's cause is T14's (run record T14, section 5): the groups stood over
the centre of the strip, where the channels of all eight partitions meet
the resequencers.

The crossing count below is the number of nets whose pins lie on both sides
of a vertical cut, on T14's placement (``4_cts``), every 20 um:

=============== ======= ======= ======= ======= ======= ======= =======
x (um)          110     270     390     470     590     690     810
nets crossing   303     610     976     1,138   2,023   1,769   923
=============== ======= ======= ======= ======= ======= ======= =======

With the groups at x = 499 to 711 um, the nets at the peak had only the 35
um under the macros on M2 and M4 (the macros block M1 to M4), and T14's
global route peaked there at 1.05 on M4 and 0.93 on M6, in the band between
the partition row and the macros. The upper half of the strip away from the
centre was nearly empty (M4 under 35% above y = 115 um outside x = 450 to
760 um).

2 Floorplans
============

``sram_group_offset`` (``flow/kerikeri_ilb/setup.tcl``) sets the distance
from the die's centre to each group's inner edge. The west group is mirrored
(MY), so that both groups' pins face the centre, and each macro's pin-escape
gap lies on its pin side.

=== ====== ================================= ===========================
Run Offset Groups (x, um)                    Clock stage
=== ====== ================================= ===========================
T17 170    354 to 436 and 776 to 858          as T14 (stopped)
T18 250    274 to 356 and 856 to 938          as T14 (stopped)
T19 340    184 to 266 and 946 to 1,028        as T14
T20 250    from T18's placement               SRAM clock buffers
T21 170    from T17's placement               SRAM clock buffers
T22 250    from T18's placement               all three fixes of section 3
=== ====== ================================= ===========================

Placement ended at -12.5 ps (T17), -6.9 ps (T18) and -46.7 ps (T19),
against T14's -22.7 ps.

3 Clock stage
=============

T18's clock stage read -966.7 ps after the tree (T14: -45.5 ps) and its hold
repair placed 15,900 buffers; T17 and T18 were stopped there. The worst path
starts at an SRAM::

   17  244.6   45.9   45.4  727.8 ^ clkbuf_3_3__f_core_clock_region_6/Y (BUFx12f_ASAP7_75t_L)
             1561.9  691.1 1418.9 ^ u_resequencer_1.g_bank[2].u_sram.u_macro/rclk (fakeregfile_128x64)

Each SRAM clock pin loads 25 fF (the macro's Liberty view), and the stage
hung every macro's two pins on the net above the leaf of the nearest flop of
its resequencer. With the group's four macros next to one flop, all eight
pins landed on one net of the register tree. From T20 on, each macro has a
clock buffer of its own beside its pins (``core_clk_sram_*``), fed two nets
above that leaf, so that the macro is still clocked about one buffer earlier
than its flops.

T20 then showed two more faults:

- ``cts: region 0, 133 balance buffers, gap 661.4 ps``: the SRAM clock pins
  had been counted as region sinks, which kept two regions without a
  register, and the balance padded each with buffers up to the partitions'
  arrival. SRAM pins are no longer counted (T22: 5, 4, 12, 3 and 5 balance
  buffers in the five regions left).
- Hold at FF -29.2 ps at ``scan_lockup_0_0/D``, after 161 hold buffers on
  it. The stitch places each lockup latch at the partition's ``scan_in``
  pin, and the stage moved it beside its driver only after the repairs. The
  move now follows the stitch (a hook in ``flow/lib/cts.tcl``), and the
  second repair after the move is gone.

========================= ========== ========== ========== ==========
Clock stage               T14        T20        T21        T22
========================= ========== ========== ========== ==========
after the tree, WNS (ps)  -45.5      -273.3     -325.9     -21.9
WNS (ps)                  +0.8       +5.4       +1.7       +5.4
hold SS (ps)              +5.1       +5.1       +5.1       +4.0
hold FF (ps)              +5.0       -29.2      -46.3      +5.1
hold buffers              2,614      168        1,965      153
========================= ========== ========== ========== ==========

4 Global route
==============

Every floorplan routed globally without overflow in 2 to 4 minutes (T14: 53
minutes). Timing on the global routes, before any repair, SS:

========================= ========== ========== ========== ========== ==========
Global route              T14        T19        T20        T21        T22
========================= ========== ========== ========== ========== ==========
runtime                   52:46      3:27       2:15       2:29       2:21
overflow                  0          0          0          0          0
WNS (ps)                  -1,425.4   -675.5     -181.9     -182.9     -259.5
TNS (ps)                  -220,790   -584,577   -14,094    -22,751    -24,973
hold SS (ps)              -76.2      -712.2     -18.3      -83.6      -22.8
hold FF (ps)              -110.5     -810.2     -181.6     -101.4     -57.3
========================= ========== ========== ========== ========== ==========

T19 kept T14's clock stage and its SRAM clock fault. T22's congestion
peaks at 0.74 on M4 and 0.77 on M6 (T14: 1.05 and 0.93):

.. image:: images/t22_congestion.png

The worst paths of T22 at global route start at the core reset
synchronizer, whose output fans out across the strip through a tree of
BUFx2 buffers driving up to 24 loads each (222 ps of slew)::

   24   34.5  222.9  113.8 1532.0 ^ fanout31598/Y (BUFx2_ASAP7_75t_L)
                           1905.6   data arrival time
                           -259.5   slack (VIOLATED)

then at the SRAMs' write inputs (-148 ps in T20) and at the ``out0_flit``
outputs (-141 ps in T20). None of them ends in a detoured wire. The offset
of 250 um is kept (T20 against T21: -181.9 against -182.9 ps, total -14.1
against -22.8 ns).

5 Repair on the global routes and detailed route
================================================

With global routing this fast, the routing stage repairs on the global
routes again by default. T22 ran the routing stage from its clock-stage
database at 8 threads::

   [INFO RSZ-0038] Inserted 1017 buffers in 372 nets.      (fanout limit of 24)
   [INFO RSZ-0038] Inserted 198 buffers in 134 nets.       (slew, on the global routes)
   [INFO RSZ-0040] Inserted 28 buffers.                    (setup)
   [INFO RSZ-0046] Found 459 endpoints with hold violations.

Hold repair on the global routes had not ended after 25 minutes and was
stopped; the routing stage now leaves hold to the repair rounds on the
routed database (``REPAIR_HOLD=1`` turns it on). Without it::

   5_repair   WNS    -17.4 ps   TNS      -17.4 ps
   5_repair   hold SS    -22.8 ps
   5_repair   hold FF    -57.3 ps

The detailed router's first pass took 45 minutes at 8 threads beside the
partition's repair rounds, peaked at 20.2 GB and left 18,507 violations
(T10: 21,266 after 24 minutes at 14 threads). Its second pass ran at about
80 minutes, so that run was stopped, and T22 was routed again with one pass
only (``DR_END_ITER=0``), to give a routed database for sign-off in the
same session. That pass again left 18,507 violations, in 46 minutes::

   [INFO DRT-0199]   Number of violations = 18507.
   5_route    violations 18507

==================================== ======= ==================================
Router's report after pass 0         Count   Where
==================================== ======= ==================================
end-of-line keepout                  6,653   4,851 on M2, 1,092 on M4
recheck (left for later passes)      4,544   M2 2,111, M3 1,364, M4 750
short                                2,691   M2 1,039, M4 762, M6 645
metal spacing                        2,216   M3 711, M4 646, M2 353, M6 288
end-of-line spacing                  1,193   mostly M2
cut spacing                          880     400 on V4
other                                330
==================================== ======= ==================================

Of the 18,507, 11,364 lie between x = 500 and 700 um and 15,972 between
x = 400 and 800 um, where the top's own cells stand (section 1); 2,546 name
VDD or VSS, and the spine's root net (181) is the signal net most named.
Outside the central logic the router found little (2,535 west of x = 400
um and east of x = 800 um together). The next run needs the router's later
passes, at more threads or with the central logic spread (its local
density, not the strip's routing demand, is what the first pass shows).

6 Final stage and partial sign-off S7 on T22
============================================

.. image:: images/t22_layout.png

The final stage's picture of T22's merged GDS: the SRAM groups at the north
edge over the boundaries of partitions 1/2 and 5/6, the central logic
between them.

To read sign-off on the new floorplan in this session, T22's final stage ran
from the routed database of that one pass, without the repair rounds (its
``5_eco`` is a copy of ``5_route``), with partition P8's GDS and views::

   6_final    setup SS   -101.4 ps   hold SS    -32.6 ps
   6_final    setup FF    117.4 ps   hold FF   -109.1 ps

Sign-off S7 ran the layout and timing groups only (``signoff run
signoff/kerikeri_ilb.toml --only layout,timing -j 8``), not drc, lvs or the
function and project groups, so its verdict is partial. Its figures, SS
unless named:

======================================= ============== ==================
Figure                                  S2 on T10      S7 on T22
======================================= ============== ==================
setup, ``func``                         -1,113.7 ps    -101.4 ps (120)
output setup, ``func``                  -296.7 ps      -49.0 ps (148)
hold, ``func``, FF                      -339.6 ps      -109.1 ps (794)
hold, ``shift``                         -705.1 ps      -681.1 ps (464)
output hold, ``shift``                  -802.5 ps      -747.7 ps (544)
slew over the limit                     2,596 pins     179 pins
port buffers missing                    1,066          1,066
======================================= ============== ==================

The worst setup path ends at an SRAM write input (``xfer_port`` to
``wdata_in``), now 250 um from the central logic; the output setup misses
are the ``out0_flit`` ports; the ``func`` hold misses at FF lie between the
selector and the partitions' ``sel_data`` registers, which no repair round
has yet seen on routed parasitics. The ``shift`` misses are those of T10:
the top's own shift paths and the partitions' ``tx_data`` outputs, which
the top sees through the partitions' functional timing views. The worst
slew (3.2 ns) is on one net of the reset tree's tie cells.

7 Static IR drop on the new grid
================================

S7's ir check first stopped on the bump points of the extra pair over each
SRAM group (``power.sources: ['M9', 290.84, 154.0] lies on no wire of
VDD``): the M9 straps end at the core's north edge (151.74 um), and the
points up to y = 154 um dated from T10's taller die. The points now lie
between 141.5 and 151.5 um (``signoff/kerikeri_ilb.toml``), and the ir check
ran again on its own (``--only ir``):

=================== ================ ===============================
Rail                S2 on T10        S7 on T22
=================== ================ ===============================
VDD                 6.24% (43.7 mV)  2.73% (19.1 mV), at an SRAM of
                                     ``u_resequencer_0``
VSS                 5.76%            3.12% (21.9 mV), at an SRAM of
                                     ``u_resequencer_1``
=================== ================ ===============================

The M7 pair over each partition's pins took the partitions out of the worst
spots. ``scripts/reports/ir_trace.py`` on S7's voltage files, per layer:

======= ============ ============
Layer   VDD (mV)     VSS (mV)
======= ============ ============
M4      1.61         1.84
V4      0.44         0.48
M5      1.18         1.68
V5      0.40         0.49
M6      5.67         5.35
V6      0.21         0.28
M7      1.56         2.31
V7      0.01         0.02
M8      6.77         1.18
V8      0.02         0.00
M9      --           8.11
sum     17.86        21.75
======= ============ ============

On VDD the path leaves the macro's M4 pin through the M5 and M6 straps and
15.3 um of M8 (9.3 mA) to the regular bump at x = 315.84 um, not to the
extra one at 290.84 um; on VSS it runs 12.9 um along an M9 strap (2.9 mA) to
the extra bump. Each SRAM draws 10.5 mW in sign-off's power analysis. The
grid over the SRAM groups, not the partitions, is now the cause: the next
grid needs denser M6 and M7 straps over each group and the extra bumps over
the macros' supply pins.
