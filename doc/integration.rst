==============================
Kerikeri-ILB Integration Notes
==============================

1 Placement on the die
======================

Kerikeri-ILB is one hard block, ``kerikeri_ilb``, placed once on each compute
die between the fabric and the PHY row. Its outline in the first placement
(run T1) is 1,211 by 164 um. The eight link partitions form a row along the south edge, facing the
PHYs, with partition 0 at the west. The fabric ports, the register port and
``core_clk`` are on the north edge near the centre. The outline is derived in
*Kerikeri-ILB Specification*, section 9, and is not final until the top is
routed.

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
``tx_clk_L``   1.0 GHz   PHY transmit PLL of link L       south edge, with link L's pins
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
  does not use it.
* ``core_rst_n`` of the compute die and the matching reset of the I/O die's
  link logic must overlap, because sequence numbers and windows restart at
  zero. Their release order is free, since training is a two-way handshake.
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
GDS files for metal on the reserved tracks.

6 PHY-facing pins
=================

The lanes are on the south edge in lane order, lane 0 at the west. Each link's
pins are grouped under its partition, and the groups run from west to east as
shown below for link L.

======= ================================================================
Order   Pins
======= ================================================================
1       lane 4L: ``rx_data``, ``rx_clk``, ``rx_rst_n``, ``tx_data``
2       lane 4L+1: the same group
3       ``tx_clk_L``, ``tx_rst_n_L``
4       lane 4L+2: the same group
5       lane 4L+3: the same group
======= ================================================================

The pin coordinates are fixed by the floorplan script and can be read from
the top's DEF and GDS. Black-box views of the whole block for the PHY side (a
Verilog module with its ports only, a LEF abstract and Liberty timing views)
are not built yet (section 8). The PHY must launch ``rx_data_K`` between 50
and 400 ps after the edge of ``rx_clk_K`` at the block's pin, and it captures
``tx_data_K``, which is valid 400 ps before the next edge of ``tx_clk_L`` at
the pin.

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
VDD and one VSS bump every 50 um and an extra bump pair over each of the two
SRAM groups, each bump taken as its pad footprint on the M9 straps. The die's
bumps must match that pattern. Static IR drop inside the block stays within 2%
per rail, shared as 0.6% in the partitions and 1.4% in the top, with each SRAM
counted at 5 mW. Sign-off run S2 on the routed top (run T10) measured 261.5 mW
for the whole block at the sustained workload, 207.8 mW of it in the macros
(partitions and SRAMs), and a static drop of 6.24% on VDD and 5.76% on VSS at
the top, which misses the top's 1.4% share; the partition's own drop is 0.40%
(run S1). The miss is open.

8 Hand-off
==========

The hand-off is built from a clean checkout by ``make handoff``, which
collects the views below into ``build/handoff`` with a manifest of their
checksums.

============ ============================================ ======================
View         Contents                                     Corners and modes
============ ============================================ ======================
GDS          ``kerikeri_ilb`` with the partitions and     none
             SRAMs merged, and ``ilb_link``
LEF          abstract of ``ilb_link``                     none
Liberty      timing views of ``ilb_link``                 SS, TT and FF, one
                                                          view per corner and
                                                          mode
netlist      final Verilog of both levels, with and       none
             without supply pins
SPEF         parasitics of both levels                    SS, TT and FF
SDC          constraints of both levels, as written and   ``func`` and ``shift``
             resolved on the final layout
============ ============================================ ======================

The SRAM macro views are the PDK's own and are not part of the hand-off. An
abstract and timing views of ``kerikeri_ilb`` itself, and a black-box model
for the PHY side, are not built yet. ASAP7 has one set of extraction rules,
so the three SPEF files of a level carry the same parasitics. The block is
not signed off until every level has a SIGNOFF PASS, and the README says
which figures have been measured.
