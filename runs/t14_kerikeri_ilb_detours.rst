==================================================
T14 and T15: the top on the register read pipeline
==================================================

1 Runs
======

Run T14 builds the top from synthesis on the RTL of commit 344b29d (the
register read path as a ``core_clk`` pipeline) with the flow of commit
127bfeb, against partition views written from the partition's clock-stage
database. That database was rebuilt in T14's own build folder from the same
inputs as run P6 (6 threads, where P6 ran at 8), because the partition's
routing was still running. Against T13, T14 changes four things:

- the register read pipeline (RTL),
- every net longer than 150 um buffered at placement,
- M1 to M2 rail cuts every 0.54 um in place of every track,
- an M7 supply pair over each partition's pin centre and M8 straps at
  12.5 um. T14's M7 pair lay 0.27 um west of its intended place (the strap
  offset counts to the strap's centre); commit 127bfeb has it centred.

The stages ran one session each, floorplan to the clock stage at 6 threads
and global routing on one.

2 Placement and clock stage
===========================

The placement stage's own lines::

   3_global   WNS     19.5 ps   TNS        0.0 ps
   3_repair   WNS    -27.7 ps   TNS     -381.0 ps
   [INFO RSZ-0037] Found 542 long wires.
   [INFO RSZ-0038] Inserted 731 buffers in 542 nets.
   3_long_nets WNS   -27.7 ps   TNS     -367.4 ps
   3_place    WNS    -22.7 ps   TNS     -213.1 ps

The clock stage balanced the nine register regions against the partitions
within 11 ps and met setup and hold on placement estimates::

   cts: partition view core_clk insertion 264.2 to 342.9 ps, mean taken as 303.6 ps
   cts: core_clk spine of 7 buffers to 8 partition pins at y 85.38 um
   4_cts      WNS      0.8 ps   TNS        0.0 ps
   4_cts      hold SS      5.1 ps
   4_cts      hold FF      5.0 ps

Hold repair placed 2,614 buffers (T13: 3,847). The clock path to a
partition pin at the clock stage (SS, placement estimates, clock wires at
M5's values) is given below, beside the specification's budget (section
10.1).

======================================== ============= ==========
Segment                                  T14           Budget
======================================== ============= ==========
``core_clk`` port and mux (AO21x2)       60.0 ps       35 ps
spine root buffer, 95.6 fF               49.0 ps       65 ps
root net, about 300 um, and first level  191.8 ps      110 ps
first-level net and last-level buffer    82.6 ps       80 ps
leaf wire to the partition pin           15.2 ps       --
**partition pin**                        **398.6 ps**  **290 ps**
======================================== ============= ==========

The root's 600 um net is the largest term. At the clock stage it is
estimated at M5's single-width values, though it routes at double width on
M5 to M7.

3 Global route
==============

T14's global route converged in its 30 congestion iterations without
overflow, in 53 min::

   M2             2091915        484461           23.16%             0 /  0 /  0
   M4             2983342        774905           25.97%             0 /  0 /  0
   M6             2455221        483672           19.70%             0 /  0 /  0
   M7             2496193         57887            2.32%             0 /  0 /  0
   Total         16467721       2651308           16.10%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:52:46
   5_global   WNS  -1425.4 ps   TNS  -220789.9 ps
   5_global   hold SS    -76.2 ps
   5_global   hold FF   -110.5 ps
   5_global   spine core_clk_spine_6_y     pins x   305.2-  906.6 y   84.8- 117.9, guides stray   82.5 um

.. image:: images/t14_congestion.png

::

   congestion_picture: panels M2, M3, M4, M5, M6, M7 from the top;
     peak M2 0.74, M3 0.89, M4 1.05, M5 0.87, M6 0.93, M7 0.63

Setup at global route improved on T13 (-1,425.4 against -1,556.3 ps, and
the total negative slack halved), but the worst paths all end in one
wire that global routing detoured. The worst one runs from a receive port
of ``u_link_1`` to ``u_resequencer_0``'s transfer register::

   1   29.5  101.3  486.3  934.5 ^ u_link_1/rsq_data[119] (ilb_link)
   1   31.2  142.7   62.8 1040.5 ^ place23175/Y (BUFx3_ASAP7_75t_L)
   1   21.2  103.2   65.6 1181.6 ^ place23174/Y (BUFx3_ASAP7_75t_L)
   1  134.4  199.0  109.3 1330.4 ^ place23173/Y (BUFx3_ASAP7_75t_L)
             4012.5 1341.3 2671.7 ^ u_resequencer_0.xfer_data[247]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                           -1425.4   slack (VIOLATED)

The placement stage split this net every 150 um, but its last piece
carries 134 fF, about 700 um of wire, and the others among the twenty worst
look alike: a reset net whose buffer sits 135 um from its load carries
141 fF, and the new read pipeline's first stage (``access_address`` to
``u_registers.link_value_q``, -1,273.7 ps) has a 118 fF piece with 844 ps
of wire. All of them end in the centre of the strip between and under the
SRAM groups (x = 540 to 750 um), where M4 peaks at 1.05 and M6 at 0.93.
Global routing removed the overflow there by detours, which the placement
estimates cannot see.

4 Causes and next steps
=======================

- The centre of the strip, under and between the SRAM groups, is where the
  receive buses of all eight partitions meet the resequencers and the
  SRAMs' west-edge pins, and the detours come from its congestion, not
  from the length of the nets. Run T15 places with routability-driven
  spreading and repairs slew and capacitance on the global routes.
- The spine's root net again strays 82.5 um from its row (T13: 79.4 um).
- The partition-pin insertion is about 110 ps over the budget, most of it
  in the root's 600 um net at its placement estimate; the route stage now
  prints each partition pin's arrival on the global routes, which T15
  reports.
