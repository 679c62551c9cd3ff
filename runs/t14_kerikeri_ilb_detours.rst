=========================================================
T14 to T16: the top on the register read pipeline
=========================================================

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

4 Runs T15 and T16
==================

Run T15 takes T14's netlist and partition views through the same stages
with two changes: routability-driven global placement, and, after global
routing, slew and capacitance repair on the global routes (``REPAIR_ROUTED=1
REPAIR_HOLD=0``). The placer's routability passes inflated only 0.2 to
0.3% of the cell area and its congestion estimate rose from 1.043 to 1.072
over them; placement ended at -51.4 ps (T14: -22.7 ps). The clock stage met
setup and hold again (+0.5 ps, +5.2 ps SS, +4.9 ps FF, 1,377 hold buffers).
Global routing then ended its 30 iterations with overflow::

   M4             2983342        782722           26.24%             1 /  0 /  2
   M6             2455295        496472           20.22%             2 /  0 / 45
   Total         16467808       2711425           16.47%             3 /  0 / 47
   5_global   WNS   -941.5 ps   TNS  -661545.9 ps
   5_global   hold SS    -93.3 ps
   5_global   hold FF   -153.3 ps

T15's worst path (-941.5 ps) is better than T14's, but the total negative
slack is three times T14's, and the worst paths again end in long wires
(a BUFx6f of the selector driving 85 fF with 717 ps of wire, a BUFx3 in
``u_resequencer_0`` driving 88 fF with 641 ps). On the global routes the
top's register tree reads 445.7 to 1,224.3 ps at SS (mean 733.2 ps, at the
clock stage 632.2 ps). The slew repair on the global routes had not ended
after two hours (T9's took 48 minutes) and was stopped, so no figure
after it exists.

Run T16 routes T15's clock-stage database again with 30% of the nets with
the worst slack given priority in the congestion iterations
(``-critical_nets_percentage 30``). Its first 30 iterations did not remove
the overflow, the router then dropped the non-default rule of a clock net
and began another 30, and the run was stopped there, two hours after it
started, without a figure.

================================= ============ ============ ============
Global route                      T13          T14          T15
================================= ============ ============ ============
placement                         timing       timing       + routability
overflow                          0            0            47
WNS (ps)                          -1,556.3     -1,425.4     -941.5
TNS (ps)                          -427,860     -220,790     -661,546
wire (um)                         1,674,695    1,690,591    1,735,559
================================= ============ ============ ============

Neither change is kept in the flow's defaults: the top places without
routability spreading (the setting stays, off), and the routing stage's
critical-net share stays at 0.

5 Causes and next steps
=======================

- The centre of the strip, under and between the SRAM groups, is where the
  receive buses of all eight partitions meet the resequencers and the
  SRAMs' west-edge pins, and the detours come from its congestion, not
  from the length of the nets. The top's own cells fill only about 9,000
  um2 of the strip's 84,000 (T14's placement, 50 um columns): from x = 350
  to 850 um they reach 12 to 27% of the strip, and outside it under 3%. The
  SRAMs (33.6 um tall, blocking M1 to M4) take half of the strip's height in
  that range, where horizontal routing (M2, M4, M6) is short. Spreading the
  placement (T15) or favouring the worst nets (T16) did not cure it; the
  next attempt is the floorplan: the SRAM groups out of the path of the
  receive buses, or rows of them laid along the north edge so that the
  band under them is deeper.
- The spine's root net again strays 82.5 um from its row (T13: 79.4 um).
- The partition-pin insertion is about 110 ps over the budget, most of it
  in the root's 600 um net at its placement estimate; the route stage now
  prints the tree on the global routes, where T15's register tree read
  100 ps later on average than at the clock stage.
