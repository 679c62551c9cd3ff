==============================================
T4: SRAM groups on the north edge, clock tree
==============================================

1 Run
=====

The floorplan of run T3 was changed as its record describes: the SRAM
groups stand against the north edge of the core (y = 118.8 to 152.4 um),
the placement density is 0.40, and the lane nets lose their port buffers
and are held unbuffered before the tree. The partition was represented by
its views from its clock stage, after its own hold repair (``core_clk``
insertion 266 to 361 ps at SS, ``rx_data`` hold requirement 9 to 16 ps
at FF). Every OpenROAD session ran with 6 threads.

2 Placement
===========

Placement was legal and the floorplan checks of the project passed::

   PASS  channels 9.876 um at most (limit 12 um)
   PASS  every channel is a placement blockage
   PASS  every SRAM has a pin-escape keep-out on its west side
   PASS  3008 reserved M6 tracks blocked and free of supply metal
   check_floorplan: kerikeri_ilb PASS (11 checks)

   scan: 8 chains, 7168 flops, lengths 896 to 896, 11 lockup latches
   3_place    WNS   -313.4 ps   TNS    -8508.2 ps

With real partition views the worst paths are now the design's own. The
selector's choice of a link (``u_selector.spare_q`` to ``eligible_q``)
missed by up to 347 ps after the tree, and ``out0_ready`` and
``out1_ready`` fan out to the 256 bits of each egress buffer and missed by
130 to 160 ps.

3 Global route before the tree
==============================

A global route of the placed database (no congestion iterations, port
buffers on the lane nets still in place) read::

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2       2174719   419836     19.31          11664
   M3       3718935   540167     14.52         203528
   M4       3108128   663469     21.35           8242
   M5       3029479   206003      6.80          64751
   M6       2551497   525304     20.59           1502
   M7       2571359     4482      0.17              0
   Total   17154117  2359261     13.75         289687

The horizontal overflow fell from 113,487 to 21,408, and the map shows
the central band narrower and lower.

.. code-block:: text

     128 |                      oo                         |
     120 |                      o# oo.                     |
     112 |                     o##oooo..                   |
     104 |                o. ..oooooooo                    |
      96 |               .oo  .o##oo##o.                   |
      88 |                oo ..#######o  .                 |
      80 |   ooooooooooooooo..o#######.    ooooooooo.oo.   |
      72 | oooooooooo. oooooooo#######o. oooo. ooooo.oooo. |
      40 | oooo. oooo. oooo. oooo  oooo. oooo. oooo. oooo. |
       8 | oooo. oooo. oooo. oooo  oooo. oooo. oooo. oooo. |

The vertical overflow over the partitions comes from the port buffers
that placement put on the 1,064 lane nets. With no row near the south
edge they were placed in the strip, and each net climbed over its
partition twice. The clock stage removes them before the tree.

4 Clock tree
============

The clock stage took the port buffers off 1,064 lane nets before the
tree. Hold repair then needed 3,556 buffers for 1,871 endpoints, against
9,898 in run T3, and 3,447 more at the SRAM inputs once their clock pins
were hung on the register tree. Its figures (placement parasitics) were::

   4_cts      WNS   -112.3 ps   TNS   -14807.3 ps
   4_cts      hold SS      5.6 ps
   4_cts      hold FF      2.1 ps

The tree figures below are at the registers of the top.

=========== ====== ========= ======== ======== ========= ==========
Clock       Corner Registers Min (ps) Max (ps) Mean (ps) Spread (ps)
=========== ====== ========= ======== ======== ========= ==========
``core_clk`` SS     7,142     323.4    840.2    713.6     516.7
``core_clk`` FF     7,142     198.7    526.9    440.3     328.2
``reg_clk``  SS     59        150.8    159.2    153.7     8.5
``reg_clk``  FF     59        89.7     98.7     92.1      9.0
=========== ====== ========= ======== ======== ========= ==========

The ``core_clk`` insertion misses the 600 ps target at SS for the reason
that run T3 gives, and the spread includes the registers that the SRAM
leaves and the lockup latches hang on.

5 Global route after the tree
=============================

Global routing of the clock-stage database, with no congestion
iterations, read::

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2       2174267   437275     20.11          17253
   M3       3718935   313364      8.43            226
   M4       3108128   673346     21.66          12512
   M5       3029479   162387      5.36            170
   M6       2551497   531067     20.81           2695
   M7       2571359     7677      0.30              0
   Total   17153665  2125116     12.39          32856

.. code-block:: text

     128 |                      oo                         |
     120 |                      o#.ooo                     |
     112 |                   . oo#oooo.                    |
     104 |                o.. .o##o###o                    |
      96 |               .oo. oo#o####o                    |
      88 |              . oo .o#######o. .                 |
      80 |   ooo.oooooooo.ooo.o#######o    .oo.ooooo.oo.   |
      72 |   ooo.oo.     ooo.oo#######o    .     ooo.ooo   |
      64 |   ooo.oo.     ooo.ooooo.ooooo.oo.     .ooooo.   |

The overflow over the partitions is gone. What remains is horizontal, on
M2 and M4, where the channels of all eight partitions meet the central
logic between x = 500 and 720 um. The routing stage, with its 30
congestion iterations, was started on this database and stopped before
its first iteration ended.

6 Not checked
=============

Detailed routing, the GDS, the layout picture and the whole sign-off run
are still to come. The remaining central overflow points at the
channel registers of the central logic, which the placer keeps in one
block. Spreading them along the strip in front of each partition's
channels, or setting the central logic in a region as wide as the two
SRAM groups, is the next step if the iterations do not clear it.
