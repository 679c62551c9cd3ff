===========================================
T5 to T7: a core_clk spine for the top
===========================================

1 Runs
======

Both runs took the top's placed database (final RTL with the shortened
selector and egress paths) through the clock stage, with the partition
represented by its views from its own clock stage (run P4). Every
OpenROAD session ran with 4 threads, in a build folder of its own.

In run T4 the tree builder put the eight partition pins on one macro tree
with the SRAMs, reached the far pins 400 to 500 ps late, and left the
top's registers between 323 and 840 ps at SS. The clock stage of the top
now builds an H-tree of its own for the partition pins, just north of the
partition row, gives the top's registers a root of their own, and delays
that root until the mean of the top's registers meets the mean of the
partitions' registers (pin arrival plus the view's insertion).

2 T5: spine with repeaters
==========================

The first spine had a buffer at each of its 15 nodes and a repeater every
150 um, 23 BUFx12f in all. Its path to ``u_link_0/core_clk`` read, with
placement parasitics at SS::

   core_clk (in)                                   504.5
   _47795_/Y (AO21x2, the scan clock mux)    59.6  564.1
   core_clk_spine_18 .. core_clk_spine_0     382.0  946.1
   u_link_0/core_clk                          1.5  946.1

Each BUFx12f costs 45 to 70 ps at SS and 150 um of clock wire adds only
about 15 ps, so the seven buffers on the path cost far more than the
wire. The partitions' registers came out at a mean of 792 ps, and the
top's registers, fed by the tree builder from their new root, at a mean
of 475 ps before any balancing.

3 T6: three levels, no repeaters
================================

The spine was cut to three levels (7 buffers), the last driving two
partition pins, with no repeaters, and the register tree was built with
its buffers up to 250 um apart. The clock stage's repair of long clock
wires then put 21 buffers into 8 of the spine's nets. The balance loop
added 12 delay buffers in front of the register root::

   cts: core_clk mean at SS, top registers 440.6 ps, partition registers 741.8 ps
   cts: core_clk mean at SS, top registers 735.8 ps, partition registers 735.5 ps
   cts: 12 balance buffers, gap -0.3 ps

After repair the stage read::

   4_cts      WNS    -55.8 ps   TNS    -3819.2 ps
   4_cts      hold SS    -79.2 ps
   4_cts      hold FF    -83.6 ps
   4_cts tree core_clk   SS          7246     368.0    1166.5     744.2     798.5

The registers of the top other than the lockup latches lay between 628
and 952 ps at SS. The four latest sinks were the lockup latches that end
each scan segment (975 to 1,166 ps): the stitch places each at the
partition's ``scan_in`` pin but clocks it from the segment's last flop,
so its clock pin hangs a long wire on that flop's leaf buffer::

   clkbuf_leaf_178_core_clock_registers/Y (BUFx8)   200.2  1496.2
   scan_lockup_6_0/CLK (DLLx1, slew 740 ps)         245.2  1741.4

The same leaf also clocks egress buffer entries, which were the latest
flops (952 ps).

4 T7: lockup latches beside their drivers
=========================================

The clock stage of the top now moves every lockup latch beside the cell
that drives it, once the first repair is done, and repairs again. The
spine and the balance stay as in T6. Run T7 is the top's clock stage of
``make kerikeri_ilb.cts`` (6 threads) on the same placed database, whose
placement read::

   3_place    WNS    -22.4 ps   TNS     -494.9 ps
   scan: 8 chains, 7272 flops, lengths 909 to 909, 11 lockup latches

The second repair needed 705 hold buffers against 2,659 in the first, and
the stage ended at::

   4_cts      WNS    -33.7 ps   TNS     -770.9 ps
   Design area 90531 um^2 52% utilization.
   4_cts      hold SS     12.2 ps
   4_cts      hold FF    -19.4 ps

===================== ============ ============ ============
Figure (flow, SS)     T4           T6           T7
===================== ============ ============ ============
Setup WNS after tree  -112.3 ps    -55.8 ps     -33.7 ps
Hold WNS, FF          +2.1 ps      -83.6 ps     -19.4 ps
Area                  89,337 um2   90,486 um2   90,531 um2
===================== ============ ============ ============

Setup after the tree is now within the -50 ps aimed for at placement. The
remaining hold misses at FF (-19.4 ps) are left to the routing stage's
repair. The stage's own tree report counts the SRAM and partition clock
pins among the registers (368 to 1,097 ps at SS), so the clock figures of
record come from the flat clock report on the routed levels.

5 Not checked
=============

None of these runs was routed here (see the run table). The ``core_clk`` insertion target (600 ps to any
flop at SS) is missed by both: the partition's own tree takes 285 to
359 ps, the scan clock muxes at both levels about 120 ps, and the spine
at least three buffers.
