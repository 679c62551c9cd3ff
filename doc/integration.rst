==============================
Kerikeri-ILB Integration Notes
==============================

1 Placement on the die
======================

Kerikeri-ILB is one hard block, ``kerikeri_ilb``, placed once on each compute
die between the fabric and the PHY row. Its outline is 1,211.3 by 160.4 um
(194,271 um2, run T12's floorplan); the routed run T10 was 3.8 um taller.
The eight link partitions form a row along the south edge, facing the
PHYs, with partition 0 at the west. The fabric ports, the register port and
``core_clk`` are on the north edge near the centre. The outline is derived in
*Kerikeri-ILB Specification*, section 9, and is not final until the top is
routed at it.

The far end of each link, on the I/O die, must follow the link format, the
training handshake and the credit rules of that specification.

2 Clocks
========

Every clock enters on its own port, and none is generated inside the block.
The clocks and their sources are listed below.

============== ========= ================================ =====================================
Clock          Frequency Source                           Pin location
============== ========= ================================ =====================================
``core_clk``   1.0 GHz   die PLL                          north edge, centre
``rx_clk_K``   1.0 GHz   PHY, recovered clock of lane K,  south edge, with lane K's pins
                         same reference as ``core_clk``
``tx_clk_L``   1.0 GHz   PHY transmit PLL of link L,      south edge, with link L's pins
                         same reference as ``core_clk``
``reg_clk``    100 MHz   management subsystem             north edge, with the register port
``scan_clk``   100 MHz   test controller                  north edge
============== ========= ================================ =====================================

All functional clocks are asynchronous to each other, and the block constrains
every crossing itself. The ``core_clk`` insertion from the pin is given by the
block's Liberty view, and the die's clock tree should balance against that
figure. The lane and transmit clocks are timed against their pins, and the
block keeps their insertion within 350 ps.

A lane or transmit clock may stop while its reset is asserted. ``core_clk``
must run whenever any reset is released.

3 Resets and their order
========================

The block has one active-low reset port per clock domain: ``core_rst_n``,
``reg_rst_n``, ``rx_rst_n_0`` to ``rx_rst_n_31`` and ``tx_rst_n_0`` to
``tx_rst_n_7``. Each is asserted asynchronously and released through a
synchronizer inside the block. The rules for driving them are listed below.

* At power-up all resets are asserted, and ``core_rst_n`` is held for at least
  4 cycles of a running ``core_clk``.
* The resets can be released in any order. A lane or link whose clock is not
  yet running stays in reset on its core side and untrained, and the selector
  does not use it. Once its clock runs, it leaves reset within eleven edges
  of that clock and trains.
* ``core_rst_n`` of the compute die and the matching reset of the I/O die's
  link logic must overlap, because sequence numbers and windows restart at
  zero. Their release order is free, since training is a two-way handshake.
* A reset port needs no shortest low time beyond that of the flip-flops'
  clear pins. A pulse between two clock edges still resets both sides of its
  crossing, and the lane or transmit side then stays in reset for ten cycles
  of its own clock from the fall. A ``core_rst_n`` pulse of any width leaves
  every link's fault bit clear.
* A lane or transmit reset alone loses the flits in flight on that link, which
  is latched as a link fault. Recovery from a link fault is a core reset of
  both dies.
* ``reg_rst_n`` can be asserted alone at any time. The registers keep their
  values.

4 Mode pins
===========

Two static pins set the mode, and the hand-off constrains exactly these two
modes.

========= ============= =========== ==========================================
Mode      ``scan_mode`` ``scan_en`` Use
========= ============= =========== ==========================================
``func``  0             0           normal operation
``shift`` 1             1           scan shift on ``scan_clk`` through the 8
                                    chains ``scan_in[i]`` to ``scan_out[i]``
========= ============= =========== ==========================================

5 Reserved M6 tracks
====================

Every third M6 track over each partition is left free of the block's metal for
die-level sideband buses that cross the PHY row. M6 runs east-west with a pitch
of 64 nm, and the free tracks are those whose index on the partition's M6 track
grid is a multiple of three, so one track in every 192 nm is free across the
height of the partition row. The partition's LEF shows those tracks as
obstructions so that the top keeps off them, and the top's LEF leaves them open
over the partition row for the die router. A script of the project checks both
GDS files for metal on the reserved tracks. Between the partitions the
block's own M6 supply straps cover 56 to 70 of the 376 reserved positions in
each channel, so a die bus on M6 can cross the whole row on only 300 of them
(hand-off on run T10).

6 PHY-facing pins
=================

The lane pins are on the south edge on M5, straight below the matching pins
of their partition, one pin on every second M5 track (96 nm). Links run from
west to east, link 0 at the west, and lane K belongs to link K/4. The
partition's floorplan places every lane pin by a fixed rule, so each link's
pins form the five groups below, in the same place under every partition.
The offset is the centre of a group's westmost pin, measured from the
partition's west edge, which lies at 8.64 + 150.336 L um for link L (run P6
floorplan).

===== ======================================== ========== ======
Order Pins                                     Offset um  Pins
===== ======================================== ========== ======
1     lane 4L                                  15.948     34
2     lane 4L+1                                50.988     34
3     ``tx_clk_L``, then ``tx_rst_n_L``        69.996     2
4     lane 4L+2                                86.028     34
5     lane 4L+3                                121.068    34
===== ======================================== ========== ======

Each lane's group is centred in its quarter of the partition's south edge.
Within a group the order from west to east is ``rx_clk``, ``rx_rst_n``,
``rx_data`` bits 0 to 15 and ``tx_data`` bits 0 to 15, every pin 96 nm from
the next. The hand-off's pin table (section 8.1) gives every lane pin with its
partition, x position and layer, and it is the reference for the die's PHY
wiring.

The PHY must launch ``rx_data_K`` between 50 and 400 ps after the edge of
``rx_clk_K`` at the block's pin, and it captures ``tx_data_K``, which is
valid 400 ps before the next edge of ``tx_clk_L`` at the pin. The hand-off's
PHY views (section 8.4) carry these budgets.

The lane-to-lane skew within a link must stay within ``DESKEW_DEPTH - 1``
words, which is 5 ns at the built depth of 6. The PHY and die-to-die latency is
taken as 4 core cycles in each direction, and it must be the same on every link
within 7 cycles, because window credit totals of one domain travel on different
links and an old total must not arrive a whole window late. Both figures are derived in *Kerikeri-ILB Specification*,
sections 5.1, 7.1 and 7.4.

7 Power and IR drop
===================

The block has one supply, VDD and VSS, with no power domains. Its grid runs up
to an M8 and M9 mesh, and it is analysed as fed from a bump pattern with one
VDD and one VSS bump every 50 um and two more rows of bumps over each of the
two SRAM groups, each bump taken as its pad footprint on the M9 straps. The
die's bumps must match that pattern. The regular bumps stand in rows at y =
32, 82 and 132 um, VDD at x = 15.84 + 50 k um and VSS 21.8 um east of each.
The SRAM groups stand over the boundaries of partitions 1 and 2 and of
partitions 5 and 6 (*Kerikeri-ILB Specification*, section 9.4). Over each
group the rows at y = 116 and 148 um repeat the regular pattern shifted by
25 um, so that every extra bump lies 16 um from the row at y = 132 um and
3.2 um to the side of its nearest regular bump.

The table lists the extra bumps, which are the same in both rows.

===== ================================= =================================
Net   West group (x, um)                East group (x, um)
===== ================================= =================================
VDD   290.84, 340.84                    890.84, 940.84
VSS   262.64, 312.64                    862.64, 912.64
===== ================================= =================================

Static IR drop inside the block stays within 2% per rail, shared as 0.6% in
the partitions and 1.4% in the top. The
specification's estimate counted each SRAM at 5 mW, and sign-off's power
analysis gives each 10.5 to 10.7 mW. Sign-off run S2 on the routed top (run T10) measured 261.5 mW
for the whole block at the sustained workload, 207.8 mW of it in the macros
(partitions and SRAMs), and a static drop of 6.24% on VDD and 5.76% on VSS at
the top, which misses the top's 1.4% share; the partition's own drop is 0.40%
(run S1). The miss is open. Traced layer by layer (T10 record, section
11), most of the top's drop lies on the partitions' 32 nm M6 supply pins and
the M8 straps on VDD, and on VSS at the extra bump over each SRAM group,
which misses its M8 strap. The grid of runs T14 and later answers both
causes: a VDD and VSS pair of M7 straps is centred over every partition's
supply pins, and the M8 straps are doubled to a 12.5 um pitch, so every
16 um bump covers an M8 strap of its own rail (*Kerikeri-ILB Specification*,
section 11). No routed top has been analysed with it yet, so the drop above
stands until one is. The partition's own drop on run P7 is 0.39% on VDD and
0.40% on VSS (run S5).

8 Hand-off
==========

The hand-off views are built by ``make handoff`` from the final databases of
both levels as they stand, and the target never starts a flow stage. A
missing database or partition view stops it with the name of the file, and
``make signoff`` builds them. The views are collected in ``build/handoff``
with ``MANIFEST.txt``, which gives the SHA-256 checksum of every file and of
the two databases behind them, the clock insertion of every block timing view
and the verdict of every check. No view is committed. The figures in this
section are from the hand-off of runs P5 and T10.

8.1 Views
---------

The views are listed below by folder. C stands for the corners SS, TT and FF.

================ ================================== ==========================================
Folder           Files                              Contents
================ ================================== ==========================================
``ilb_link``     ``ilb_link.gds``                   layout with the kit cells merged
\                ``ilb_link.lef``                   abstract, every used layer blocked, the
                                                    reserved M6 tracks included
\                ``ilb_link_C.lib``,                timing views per corner, of both modes
                 ``ilb_link_shift_C.lib``           and of ``shift`` alone
\                ``ilb_link.v``, ``ilb_link.pwr.v`` final netlist without and with supply pins
\                ``ilb_link_C.spef``                parasitics
\                ``ilb_link.func.sdc``,             constraints resolved on the final layout
                 ``ilb_link.shift.sdc``
``kerikeri_ilb`` ``kerikeri_ilb.gds``               layout with the partitions and kit cells
                                                    merged, SRAM cells empty (section 8.2)
\                ``kerikeri_ilb.lef``               abstract, every used layer blocked except
                                                    the reserved M6 tracks over the partitions
\                ``kerikeri_ilb_C.lib``,            timing views with the clock insertion
                 ``kerikeri_ilb_shift_C.lib``       through both levels (section 8.3)
\                netlists, SPEF and SDC             as for ``ilb_link``
\                ``kerikeri_ilb.pins.tsv``          lane pin order (section 6)
``phy``          ``kerikeri_ilb_phy.v``             one black box per link (section 8.4)
\                ``kerikeri_ilb_phy_late.lib``,     interface timing of the PHY side
                 ``kerikeri_ilb_phy_early.lib``
``checks``       one report per check               section 8.5
================ ================================== ==========================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level
carry the same parasitics and only the Liberty differs between corners. The
SRAM macro's LEF and Liberty are the PDK's own and are not part of the
hand-off. The constraints as written in ``constraints/`` measure their port
budgets through a file of the sign-off tool and are not handed off. The
resolved files hold SDC commands only, with every loop expanded, and the
budgets of the fabric, register and scan ports keep the register pin that
they count from as ``-reference_pin``.

8.2 Layout and abstract
-----------------------

The block's GDS contains the eight partition copies and every standard cell.
The SRAM cell ``fakeregfile_128x64`` is placed eight times without layout,
because the PDK provides the macro as an abstract only, and the die's GDS
must supply it. In the GDS of run T10, 103 standard cells hold every shape
twice, because the merge reads the PDK's cells once more with the partition's
GDS. The copies lie exactly on each other, and the check of section 8.5 lists
this as a miss until the merge is corrected.

The block's abstract blocks every layer that the block uses over its whole
extent, with one exception on M6. Over each partition instance, every
reserved track (section 5) is left open as a band of 96 nm centred on the
track, which is the 32 nm wire and 32 nm of spacing on each side, wherever the
merged GDS shows no M6 metal of the block in that band. In run T10 all 376
reserved tracks over each of the eight instances are open. The channels
between the partitions stay blocked. The top's M6 grid straps cross 56 to 70
of the 376 reserved positions in each channel, and 300 positions are free in
all seven channels, so a die-level bus on a reserved track cannot yet run
along the whole row on M6.

8.3 Timing views
----------------

Each timing view of the block is written in a session of its own, with only
its corner loaded, from the block's netlist and SPEF, the partition's view of
the same corner and mode, and the block's resolved SDC without its driving
cells. A driving cell would be counted into every arc, and the die's own
drivers would then be counted twice. The arcs include the clock insertion, as
in a propagated analysis. Each clock pin also carries its insertion as
``min_clock_tree_path`` and ``max_clock_tree_path``, taken through both
levels to every register, the partitions' own trees included. The die's clock
tree balances the ``core_clk`` pin against the figures below, and an analysis
with ideal clocks takes the insertion back out of the arcs.

======= ============================ ============================
Corner  ``core_clk`` insertion, rise ``core_clk`` insertion, fall
======= ============================ ============================
SS      583.4 to 1,148.4 ps          644.8 to 1,241.2 ps
TT      436.1 to 947.1 ps            464.3 to 1,055.3 ps
FF      349.7 to 838.4 ps            365.5 to 946.8 ps
======= ============================ ============================

The earliest register is one of the selector's, and the latest insertion ends
inside ``u_link_3``. The shift views give the ``scan_clk`` insertion in the
same way. The lane and link clocks reach only partition registers, with an
insertion of 83 to 117 ps (rise) at SS. Every input is timed from an ideal
transition at its pin, and every output arc is tabulated against its load.

The SRAM has a typical view only, so a figure that rests on it is exact at TT
alone, and the manifest marks it as an estimate at SS and FF. A port arc rests
on the SRAM when it starts or ends at one, and an insertion when its earliest
or latest register is an SRAM clock pin. In the views of run T10 no port arc
starts or ends at an SRAM and no insertion ends at one, so the manifest marks
no estimate.

8.4 PHY views
-------------

The PHY side of each link is given as the block assumes it. The Verilog black
box ``kerikeri_ilb_phy_L`` has the ports listed below, with the names of the
block's lane ports of link L, so that it connects to the block by name.

==================== ====== ===============================================
Port                 Dir    Timing in the interface model
==================== ====== ===============================================
``rx_clk_K``         out    clock source, one per lane
``rx_rst_n_K``       out    none, asynchronous
``rx_data_K[15:0]``  out    launched on ``rx_clk_K``, 400 ps in the late
                            model and 50 ps in the early model
``tx_clk_L``         out    clock source of the link
``tx_rst_n_L``       out    none, asynchronous
``tx_data_K[15:0]``  in     setup 400 ps and hold 0 ps to ``tx_clk_L``,
                            4 fF of input capacitance
==================== ====== ===============================================

A Liberty arc carries one delay, so the interface model comes as two
libraries with the same cells. The late library must be read as the maximum
and the early library as the minimum library of one corner (for example
``read_liberty -max`` and ``read_liberty -min``). The die's SDC creates each
clock on the PHY instance's clock pin at 1.0 GHz. The output transitions are
ideal, because the PHY's drivers are not known to the block. Both views are
written by ``scripts/handoff/phy_views.py`` from the pin table and the
block's resolved functional SDC, so they follow the constraints that the
block is built to.

8.5 Checks
----------

``make handoff`` runs the checks below. A failing check leaves its report in
``checks`` and lets the other views be built, and the target then fails with
every miss listed in the manifest.

================ ==================================== ====================================== =============
Check            Fails on                             Script                                 Run T10
================ ==================================== ====================================== =============
``block_lef``    a reserved M6 track over a partition ``scripts/check_block_lef.py``         pass
                 blocked by an obstruction or pin
``block_lef``,   the abstract before the tracks are   the same                               fails, as it
fully blocked    cut out passing the check                                                   must
``gds_merge``    an empty cell other than the SRAM,   ``scripts/handoff/check_gds.py``       miss, 103
                 a partition cell that differs from                                          cells doubled
                 its own GDS, a cell read twice                                              (merge fixed
                                                                                             since)
``phy_views``    a lane bit whose budget through the  ``scripts/handoff/check_phy_views.py`` pass
                 PHY views and the block's TT view
                 differs from the resolved SDC
SDC and netlists a statement that is not SDC, a tool  ``scripts/handoff.py``                 pass
                 file, a lost reference pin, supply
                 ports missing or present
================ ==================================== ====================================== =============

The target ``check-block-lef-fails``, which ``make handoff`` also runs,
passes only when the abstract check fails on the fully blocked abstract. On
runs P5 and T10 with three threads, ``make handoff`` took about 20 minutes,
most of it in the sessions on the top's database. Each of the six timing
views took about 2 minutes and each resolved SDC file 1 to 1.5 minutes.

9 Estimates and what is not checked
===================================

The block is not signed off until every level has a SIGNOFF PASS, and the
README says which figures have been measured. The integrator should also
note the following limits of what the hand-off rests on.

* The SRAM has a typical timing view only, used at every corner with a
  derate, and no layout of its own; every timing figure at an SRAM pin is an
  estimate, and the die must supply the macro's layout.
* The top sees each partition through an abstract and one timing view per
  corner that carries both modes' arcs. Each partition's ``scan_clk`` pin is
  fed from the top's ``core_clk`` root, gated by ``scan_mode``
  (*Kerikeri-ILB Specification*, section 2.3), so a die that instantiates
  the partition on its own must feed that pin in the same way.
* The PHY interface views carry the specification's lane budgets, not a
  PHY's measured timing.
* The far die's obligations (the training handshake, link credits and window
  totals of the specification, sections 3 and 7) are checked by the two-die
  testbench run, two copies of this block joined link to link, not against
  the I/O die's own logic.
* Static IR drop is analysed with each partition's current drawn at its
  supply pins and the bumps as given in section 7; no dynamic drop is
  analysed.
