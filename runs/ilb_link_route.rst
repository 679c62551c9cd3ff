===================================================
P2: scan, clock trees and routing of the partition
===================================================

1 Run
=====

The partition ``ilb_link`` was synthesized again at ``DESKEW_DEPTH`` 6 with
the split Gray and binary pointers of ``ilb_async_fifo`` (full flag
combinational), and taken through
``make route LEVEL=ilb_link`` (6 threads). The floorplan stage swaps every
flop for its scan twin, and placement stitches four chains after global
placement. The clock stage builds the ``core_clk``, ``tx_clk`` and four lane
trees, reads the SDC again with the trees propagated, and repairs setup at SS
and hold at SS and FF with a 10 ps margin, with ``scan_en`` left free.

Two attempts ran. The first reached global routing and was stopped in the
repair that follows it. The second added port buffers and a fanout limit
(section 3), passed global routing and its repair, and stopped at the call
to the detailed router, whose layer options this OpenROAD build rejects
(``DRT-0509``). The layers now come from ``set_routing_layers`` alone, and
the routing stage was started again from the clock-tree database.

2 Results
=========

The figures below are from the stage logs. Slacks are from the flow's own
estimates (placement or global-route parasitics), not from sign-off.

=============================== ================ ================
Figure                          First attempt    Second attempt
=============================== ================ ================
Cells after synthesis           23,220           23,220
Scan flops, chains, lockups     9,781, 4, 5      9,781, 4, 5
Area after placement            5,148 um2 (55%)  5,193 um2 (56%)
Setup WNS after tree (SS)       +34.0 ps         +31.6 ps
Port buffers                    none             207 in, 232 out
Hold buffers from CTS repair    11,933           12,140
Area after CTS                  6,541 um2 (70%)  6,601 um2 (71%)
Hold WNS after CTS (SS / FF)    -10.8 / -21.0 ps +14.8 / +0.2 ps
Setup WNS after CTS (SS)        +34.0 ps         +31.6 ps
Global route overflow           0                0
Setup WNS at global route (SS)  -76.4 ps         -35.9 ps
Setup WNS after its repair (SS) not reached      +0.4 ps
Area before detailed routing    not reached      6,696 um2 (72%)
=============================== ================ ================

The clock trees after the clock stage of the first attempt are listed
below (register clock pins only, in ps).

========== ====== ========= ========= ========= ========
Clock      Corner Min       Max       Mean      Skew
========== ====== ========= ========= ========= ========
core_clk   SS     291.1     354.6     337.5     63.5
core_clk   FF     163.9     206.7     191.4     42.8
rx_clk_0-3 SS     104.4     113.5     106-111   2.8-5.1
rx_clk_0-3 FF     59.0      66.0      61-64     2.6-4.3
tx_clk     SS     117.7     128.7     121.9     11.1
tx_clk     FF     68.3      77.3      72.0      9.0
========== ====== ========= ========= ========= ========

3 Diagnosis and fix
===================

With the tree builder's cluster size fixed at 20 sinks in 40 um, the 24
gated entries of the receive queue ran about 60 ps ahead of the
free-running registers at FF, and the clock stage hit the hold buffer limit
(``RSZ-0060``). Left to pick its own clustering, the builder brought the
``core_clk`` skew at the registers to 41 ps at SS and 29 ps at FF before
repair.

Hold repair still needed one buffer or more for almost every flop. Each scan
link runs from one flop's ``QN`` straight into the next flop's ``SI``, with a
clock-to-output of about 29 ps at FF against a hold time of 5 to 8 ps, the
10 ps hold uncertainty, the 10 ps margin and the skew between the two
flops. The chains are stitched by placement before the tree exists, so
neighbours in a chain often sit on different leaf buffers::

    [INFO RSZ-0046] Found 7370 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11933 hold buffers.

The first global route also showed ``[WARNING GRT-0281] Net scan_en has a
large fanout of 9814 terminals``. The port had no buffer, and the kit's
Liberty sets no fanout limit, so ``repair_design`` never split the net, and
the repair after global routing ran for over six minutes on it before the
run was stopped. The worst setup path at global route was
``scan_in[0]`` to the chain head ``tx_data_2[14]`` (``SI``), which the SDC
then timed on ``core_clk`` because the lookup of the chain head's clock
stopped at the hold buffer in front of it.

At global route of the second attempt the worst paths ran from
``u_rx.flit[7]`` into the enables of the receive queue's clock gates
(``g_port[1].g_entry[*].u_gate.u_icg/ENA``, -35.9 ps). A gate's clock pin
sits above its own subtree, so the enable check loses that subtree's
insertion against a launch at the register leaves. Threshold swaps on 13
cells repaired it (+0.4 ps).

The second attempt buffers every switching port at its pin
(``buffer_ports``, and ``insert_buffer`` for ``scan_en`` and
``scan_mode``, which sit under case analysis), sets a flow-only fanout limit
of 24 ahead of global routing, and follows buffers forward when the SDC
looks up the chain head's clock.

4 Detailed routing
==================

The routing stage was started a third time from the same clock-tree
database (``make route LEVEL=ilb_link``, 6 threads), with the same global
route and repair (+0.4 ps, no overflow). The detailed router's violation
count fell slowly, and the run was stopped in its third pass when the
work was handed over, so no routed database exists::

    [INFO DRT-0199]   Number of violations = 11676.    (initial pass)
    [INFO DRT-0199]   Number of violations = 1531.     (first optimization pass)
        Completing 70% with 1118 violations.          (second pass, 22 min)

The second pass alone took over 22 minutes with 16 GB of memory. The
density of 72% after the clock stage, most of it hold buffers on the scan
links, is the likely cause, and it is the first thing to remove before the
next attempt (section 3).

5 Not checked
=============

Detailed routing, antenna check, the final database, GDS, extraction and
the whole sign-off run had not finished when this record was written, so
no DRC count, extracted slack or layout picture is given. The abstract LEF
and the six timing views were written from the clock-tree database
(``make views ABSTRACT_STAGE=4_cts``) so that the top can proceed. Their
``core_clk`` insertion at SS is 268.9 ps early and 360.8 ps late, against
162.4 ps early at FF. They must be written again from the final database.
