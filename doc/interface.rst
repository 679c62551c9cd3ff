=================================
Kerikeri-ILB Ports and Registers
=================================

1 Top ports
===========

The top ``kerikeri_ilb`` connects to the fabric on two ingress and two egress
ports, to the management subsystem on a four-phase register port, and to the
PHYs on 32 receive and 32 transmit lanes. Its ports are listed below. Lane K
belongs to link K/4 and is lane K mod 4 of partition ``u_link_(K/4)``.

======================= === ===== ============= ==================================================
Port                    Dir Width Clock         Function
======================= === ===== ============= ==================================================
``core_clk``            in  1                   core clock, 1 GHz
``core_rst_n``          in  1     async         core reset, active low
``reg_clk``             in  1                   register port clock, 100 MHz
``reg_rst_n``           in  1     async         register port reset, active low
``in0_valid``           in  1     core_clk      ingress port 0 holds a flit
``in0_ready``           out 1     core_clk      ingress port 0 takes the flit
``in0_flit``            in  256   core_clk      ingress flit, domain in [2:0], payload in [239:32]
``in1_valid``           in  1     core_clk      ingress port 1, as port 0
``in1_ready``           out 1     core_clk
``in1_flit``            in  256   core_clk
``out0_valid``          out 1     core_clk      egress port 0 holds a flit (domains 0 to 3)
``out0_ready``          in  1     core_clk      the fabric takes the flit
``out0_flit``           out 256   core_clk      egress flit, as carried on the link
``out1_valid``          out 1     core_clk      egress port 1, as port 0 (domains 4 to 7)
``out1_ready``          in  1     core_clk
``out1_flit``           out 256   core_clk
``reg_req``             in  1     reg_clk       access request, four-phase
``reg_write``           in  1     reg_clk       1 write, 0 read
``reg_addr``            in  12    reg_clk       byte address, bits [1:0] ignored
``reg_wdata``           in  32    reg_clk       write data
``reg_ack``             out 1     reg_clk       access done, four-phase
``reg_rdata``           out 32    reg_clk       read data, valid while ``reg_ack`` is high
``rx_clk_0`` to 31      in  1                   recovered clock of lane K
``rx_rst_n_0`` to 31    in  1     async         reset of lane K, active low
``rx_data_0`` to 31     in  16    rx_clk_K      receive data of lane K
``tx_clk_0`` to 7       in  1                   transmit clock of link L
``tx_rst_n_0`` to 7     in  1     async         transmit reset of link L, active low
``tx_data_0`` to 31     out 16    tx_clk_(K/4)  transmit data of lane K, from registers
``scan_clk``            in  1                   scan clock, 100 MHz
``scan_mode``           in  1     static        selects ``scan_clk``, holds resets released
``scan_en``             in  1     static        shift enable, opens clock gates
``scan_in``             in  8     scan_clk      chain i enters the top's flops, then ``u_link_i``
``scan_out``            out 8     scan_clk      chain i leaves from ``u_link_i`` chain 3
======================= === ===== ============= ==================================================

The port timing that the top is built to is given in the following table. The
lane ports are timed against the clock pin.

================================= ================= ==========================
Ports                             Clock             Delay
================================= ================= ==========================
``rx_data_K``                     ``rx_clk_K``      input, 50 ps min, 400 ps max
``tx_data_K``                     ``tx_clk_(K/4)``  output, 400 ps
``in*``, ``out*``                 ``core_clk``      input and output, 550 ps
``reg_*``                         ``reg_clk``       input and output, 4 ns
================================= ================= ==========================

``in*_ready``, ``out*_valid``, ``out*_flit``, ``reg_ack``, ``reg_rdata`` and
``tx_data_K`` come straight from registers. ``in*_valid``, ``in*_flit``,
``out*_ready`` and the ``reg_`` inputs go straight into registers.

2 Partition ports
=================

The partition ``ilb_link`` is placed eight times. Its ports are listed below.
Every ``sel_``, ``rsq_`` and ``csr_`` signal, input or output, has one register
between the port and the logic at the partition's north edge, and the top
registers it again at the central logic.

======================= === ===== ========== =====================================================
Port                    Dir Width Clock      Function
======================= === ===== ========== =====================================================
``core_clk``            in  1                core clock
``core_rst_n``          in  1     async      core reset
``tx_clk``              in  1                transmit clock
``tx_rst_n``            in  1     async      transmit reset
``rx_clk_0`` to 3       in  1                recovered clock of lane N
``rx_rst_n_0`` to 3     in  1     async      reset of lane N
``rx_data_0`` to 3      in  16    rx_clk_N   receive data of lane N
``tx_data_0`` to 3      out 16    tx_clk     transmit data of lane N, from registers
``sel_valid``           in  1     core_clk   a half flit is on ``sel_data``
``sel_last``            in  1     core_clk   0 first half (bits [127:0]), 1 second half
``sel_data``            in  128   core_clk   half flit
``sel_slot_free``       out 1     core_clk   pulse, one flit left staging
``sel_ready``           out 1     core_clk   the link can carry flits
``sel_credit_0``        out 4     core_clk   far die's link credit total, egress port 0
``sel_credit_1``        out 4     core_clk   far die's link credit total, egress port 1
``sel_window_valid``    out 1     core_clk   pulse, a window credit total arrived
``sel_window_domain``   out 3     core_clk   its domain
``sel_window_total``    out 6     core_clk   its total
``rsq_request``         out 2     core_clk   pulse per egress port, one flit entered that FIFO
``rsq_grant_valid``     in  1     core_clk   pop one flit and send it
``rsq_grant_port``      in  1     core_clk   egress port of the grant
``rsq_valid``           out 1     core_clk   a half flit is on ``rsq_data``
``rsq_last``            out 1     core_clk   0 first half, 1 second half
``rsq_port``            out 1     core_clk   egress port of the transfer
``rsq_data``            out 128   core_clk   half flit
``csr_rx_trained``      out 1     core_clk   own receiver trained
``csr_far_trained``     out 1     core_clk   far receiver reports trained
``csr_fault``           out 1     core_clk   sticky link fault, a data flit or total may be lost
``csr_crc_errors``      out 8     core_clk   saturating CRC error count
``scan_clk``            in  1                scan clock, at the top ``core_clk``'s mux output gated by ``scan_mode``
``scan_mode``           in  1     static     selects ``scan_clk``, holds resets released
``scan_en``             in  1     static     shift enable, opens clock gates
``scan_in``             in  4     scan_clk   chain inputs
``scan_out``            out 4     scan_clk   chain outputs, tied 0 in the RTL until stitched
======================= === ===== ========== =====================================================

3 Port protocols
================

3.1 Fabric ports
----------------

A flit moves on a fabric port in every ``core_clk`` cycle in which valid and
ready are both high. At ingress the bridge uses the domain in bits [2:0] and
the payload in bits [239:32], and ignores the other bits. Domains 0 to 3 leave
on egress port 0 and domains 4 to 7 on egress port 1, whichever ingress port
they entered on.

``in0_ready`` and ``in1_ready`` are low during a core reset, and otherwise high
while the port's two-entry ingress buffer has room and at least one link is set
in both ``LINK_ENABLE`` and ``LINK_TRAINED``. The fabric may lower
``in*_valid`` or change ``in*_flit`` before the flit is taken.

The flits of one domain leave their egress port in the order in which the
selector stamped them. That is the order in which the ingress ports accepted
them, across both ports, with ingress port 0 first for two flits of one domain
accepted in the same cycle. Flits of different domains have no order between
them. The egress flit carries the
link header written by the far die (section 3.1 of the specification), the
unchanged payload and the CRC. ``out0_valid`` and ``out1_valid`` never fall
before their flit has been taken.

3.2 Register port
-----------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, which
must stay stable until ``reg_ack`` rises. The bridge carries out the access in
``core_clk`` and raises ``reg_ack``, with the read data on ``reg_rdata``. After
a write, ``reg_rdata`` shows the value of the addressed register from before
the write. The requester then lowers ``reg_req``, and the bridge lowers
``reg_ack``. A new request may start only after ``reg_ack`` has fallen. Every
access is acknowledged, including one to an unmapped address.

The bridge samples ``reg_req`` on every rising edge of ``reg_clk``. The access
itself takes place in one ``core_clk`` cycle, the access cycle. A write takes
effect at the end of it, and a read returns the registers and status inputs as
they stand in it. The steps of an access are given in the following table, in
``core_clk`` edges counted from the ``reg_clk`` edge that first samples
``reg_req`` high. The two clocks have no phase relation, so each step has a
range.

=============================================== ======= =======
Step                                            Minimum Maximum
=============================================== ======= =======
request taken by the first synchronizer stage   1       2
request fields copied into ``core_clk``         3       4
end of the access cycle                         4       5
read data and the done flag registered          5       6
=============================================== ======= =======

Each step can come one edge later when the first synchronizer stage resolves
late. Even then the done flag is registered within 7 ``core_clk`` cycles,
well inside one ``reg_clk`` period, so the ``core_clk`` range never moves the
acknowledge. ``reg_ack`` rises on exactly the third ``reg_clk`` edge after the
edge that first samples ``reg_req`` high, which is 3 ``reg_clk`` cycles
(30 ns) at minimum and maximum. In the same way ``reg_ack`` falls on the third
``reg_clk`` edge after the edge that first samples ``reg_req`` low. These
counts hold at the clock frequencies of the specification and are derived
from the RTL. The testbench checks the order of the handshake but not the
counts.

3.3 Lanes
---------

``rx_data_K`` is sampled on ``rx_clk_K``, and ``tx_data_K`` is launched on the
clock of its link. A link's four lanes carry each flit as four 16-bit words
striped as the specification's section 3.4 describes, and a new flit follows
the last without a gap. Between flits the transmitter sends credit-only flits
of its own, and after a reset or a retrain request it sends the training
sequence. The receiver accepts lane-to-lane skew of up to ``DESKEW_DEPTH - 1``
words, which is 5 words (5 ns) at the built depth of 6.

3.4 Selector channel (``sel_``)
-------------------------------

The selector sends a flit as two halves in consecutive cycles, with
``sel_last`` 0 and then 1. It sends a flit only into a free staging slot by its
own count, so the channel has no back-pressure. The partition pulses
``sel_slot_free`` once for every flit that leaves staging. ``sel_ready`` is a
level, high while both receivers are trained, the transmitter is out of reset
and training has ended. ``sel_credit_0`` and ``sel_credit_1`` are the running
totals from the last good header and read 0 after a core reset.
``sel_window_valid`` pulses for one cycle for each window total received, with
its domain and total.

3.5 Resequencer channel (``rsq_``)
----------------------------------

The partition pulses ``rsq_request[P]`` once for each data flit that has passed
its CRC check and entered receive FIFO P. A link completes at most one flit in
four cycles, so at most one request bit is high in a cycle. The top answers
each request with exactly one grant, ``rsq_grant_valid`` with
``rsq_grant_port``. A grant that finds its FIFO empty, or that arrives while
the partition is sending a second half, is ignored. The partition pops the flit
and sends it as two halves with ``rsq_valid`` high, ``rsq_port`` set to the
grant's port and ``rsq_last`` 0 and then 1 in consecutive cycles. The first
half appears at the pins two cycles after the grant appears there. The top
never grants a partition in two consecutive cycles, so two transfers never
overlap.

3.6 Status (``csr_``)
---------------------

The status outputs are levels. ``csr_fault`` is set on every event that can
cost a data flit or a window total, as the specification's section 8.3 lists,
among them a run of four CRC errors that makes the receiver retrain while the
far transmitter still sends flits and an index mark on lane 0 that untrains the
receiver while the other lanes carry other words. It stays set until a core
reset. A window
total lost in a transmit reset sets no fault, because the selector sends every
total again within 1,024 cycles. ``csr_crc_errors`` counts flits that failed the CRC while the
receiver was trained, saturates at 255 and clears on a core reset.

4 Registers
===========

The registers are 32 bits wide, live in ``core_clk`` and are cleared by
``core_rst_n`` only. Addresses are byte addresses, and ``reg_addr[1:0]`` is
ignored. The map is given below.

============= =================== ====== ============ ==========================================
Address       Name                Access Reset        Bits
============= =================== ====== ============ ==========================================
0x000         ``ID``              RO     0x494C4201   [31:0] identification
0x004         ``LINK_ENABLE``     RW     0x000000FF   [7:0] link enable, one bit per link
0x008         ``LINK_TRAINED``    RO     0            [7:0] receiver and far receiver trained,
                                                      per link
0x00C         ``LINK_FAULT``      RW1C   0            [7:0] sticky link fault, per link
0x010         ``DOMAIN_STALL``    RW1C   0            [7:0] sticky domain stall, per domain
0x014         ``PROTOCOL_ERRORS`` RW     0            [15:0] saturating count of dropped flits
0x020 + 4L    ``LINK_STATUS_L``   RO     0            link L, fields below
0x040 + 4d    ``DOMAIN_STATE_d``  RO     see below    domain d, fields below
============= =================== ====== ============ ==========================================

Other addresses read 0. Writes to them and to read-only registers are ignored,
and unused bits read 0.

The selector skips a link whose ``LINK_ENABLE`` bit is 0 in every pick from the
second cycle after the write. Flits already sent to that link are carried to
the far die.

A ``LINK_FAULT`` bit is set in every cycle in which the partition's
``csr_fault`` is high, which is from the first event that can cost a data flit
or a window total until the next core reset. A write of 1 therefore has no
effect, and a ``LINK_FAULT`` bit once set is cleared only by ``core_rst_n``. A ``DOMAIN_STALL`` bit is set while
the domain's head has been missing for 1024 consecutive cycles with a later
flit of the domain present. A write of 1 clears it unless the domain is still
stalled in that cycle, and a write of 0 leaves it.

``PROTOCOL_ERRORS`` counts flits that the resequencers dropped because their
sequence number was outside the window or already present. It stops at 0xFFFF.
Any write clears it, whatever the data.

The fields of ``LINK_STATUS_L`` are given below.

======= ==================== =========================================================
Bits    Field                Meaning
======= ==================== =========================================================
[0]     rx trained           link L's own receiver is trained
[1]     far trained          the far receiver of link L reports trained
[2]     fault                same as ``LINK_FAULT[L]``
[15:8]  CRC errors           flits that failed the CRC on link L, saturating at 255
======= ==================== =========================================================

The fields of ``DOMAIN_STATE_d`` are given below. After a core reset every
field reads 0.

======= ==================== =========================================================
Bits    Field                Meaning
======= ==================== =========================================================
[7:0]   head                 next sequence number that the resequencer expects
[8]     head present         the head flit is in the window
[9]     stalled              the head has been missing for 1024 cycles or more with a
                             later flit present
[23:16] next sequence        next sequence number that the selector will stamp
[29:24] outstanding          flits of the domain not yet credited by the far die,
                             0 to 32
======= ==================== =========================================================

5 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is given in
the following table. Where the table says that the order is free, a testbench
must accept either order.

================================ ===============================================================
Case                             Outcome
================================ ===============================================================
two flits of one domain, one on  Port 0's flit is the older. The older head is stamped first,
each ingress port, accepted in   and when both are sent in one cycle they take consecutive
one cycle                        numbers. If the window or the links allow only one, the older
                                 is sent, and the younger waits and takes the next number.
two heads of one domain accepted The older head is stamped first, as above, whichever port it
in different cycles              is on.
a head, and an earlier flit of   The head waits until that flit is the head of its own buffer,
its domain behind the other      and the older of the two heads is then stamped first.
port's head
both ingress heads want the      The head with first choice takes the link, and the other
same link                        takes the next least-loaded link or waits. Of two heads in one
                                 domain the older has first choice. Otherwise first choice goes
                                 to the port that lost the last contest, a cycle in which both
                                 heads could go and only one was sent, and stays where it is
                                 after a cycle without a contest.
a staging slot returned and      The selector's count for the link is unchanged.
taken in one cycle
window totals of one domain from Of the totals that are 1 to 32 ahead of the stored one, the
two links in one cycle           furthest ahead is chosen. It is taken only if it is ahead by
                                 no more than the flits outstanding, and otherwise none of them
                                 is taken. The order of arrival is free, because it does not
                                 change the result.
a window total arrives as a flit The stamp uses the stored total from before the update, and
of its domain is stamped         the new total counts from the next cycle.
both egress ports want one       At most one port grants the partition in a cycle. The port
partition                        that lost the last such contest for that partition wins. The
                                 other port grants the last waiting partition in its own
                                 round-robin order, or none, and the partition is not granted in
                                 the next cycle.
a request pulse and a grant of   The waiting count is unchanged.
one partition and port in one
cycle
transfers of two partitions to   The second half of one and the first half of the other arrive
one egress port in one cycle     together. Both proceed, because the resequencer takes one flit
                                 per cycle.
a read of an SRAM word in the    The read returns the new data. This happens for every flit
cycle after its write            released as soon as its presence is set.
a read and a write of one SRAM   Cannot happen. A word is read only when its presence bit is
word in the same cycle           set, and a flit that would write a present word is a
                                 duplicate and writes nothing. A flit 32 ahead of the head,
                                 which shares the head's word, is outside the window and
                                 writes nothing either.
two flits of one domain with one The far die never sends a sequence number twice within a
sequence number                  window. If it does, the later flit is dropped and counted as
                                 a protocol error.
release of a domain's head and   The flit is released in the cycle after its presence is set.
arrival of that head flit
release pulses of both           They belong to different domains, and both totals advance.
resequencers in one cycle
protocol errors at both          The count rises by the number of flits dropped in the cycle.
resequencers in one cycle
write of 1 to a ``LINK_FAULT``   The bit stays set. The hardware set wins, and because
bit as the hardware sets it      ``csr_fault`` holds until a core reset, every later write of 1
                                 leaves the bit set as well.
write of 1 to a ``DOMAIN_STALL`` The bit stays set. The hardware set wins.
bit as the hardware sets it
write to ``PROTOCOL_ERRORS`` as  The count reads 1 after the cycle, or the number of flits
a flit is dropped                dropped in that cycle.
write to ``LINK_ENABLE`` as the  The selector uses the old value in that cycle and the next,
selector chooses a link          and the new value from the second cycle after the write.
read of a register as the        The read returns the value from before the update.
hardware updates it
================================ ===============================================================

6 Resets seen at the ports
==========================

A reset ends when its port rises. The logic behind it leaves reset two edges of
its own clock later, the partitions' core logic four, and the core side of a
lane or transmit crossing waits further until it has seen the other side
released. A lane or transmit clock that first runs after its reset has risen
releases its side on one of its first eleven edges. After a pulse shorter than
about ten cycles, the lane or transmit side stays in reset until ten edges of
its own clock have passed since the fall, and the register port's ``reg_clk``
side until two, so that the core side's cleared pointers reach it first. No port accepts a transfer
while the logic behind it is in reset. The outcome during each reset alone, and
for an access in the first cycle after it ends, is given in the following
table.

================= ======================================= ==========================================
Reset             During the reset                        First cycle after the reset ends
================= ======================================= ==========================================
``core_rst_n``    ``in*_ready``, ``out*_valid`` and       ``in*_ready`` stays low until a link is
                  ``reg_ack`` are low. A flit offered on  trained, so an ingress flit waits. A
                  an ingress port waits. A register       register request is carried out on the
                  request waits and is not acknowledged.  reset values and acknowledged. The links
                  Every partition's lane and transmit     send training.
                  logic is reset with the core.
``reg_rst_n``     ``reg_ack`` is low and ``reg_req`` is   A request that is high is taken as a new
                  ignored. The registers keep their       access and carried out once. A write that
                  values. The fabric and the links are    was already done before the reset is done
                  not affected.                           again, which leaves the registers as one
                                                          write would.
``tx_rst_n_L``    ``tx_data`` of link L carries 16'hA55A  Link L sends training and its
                  while its clock runs, and the clock may ``sel_ready`` stays low until training
                  be stopped. Flits in its transmit FIFO  has ended, so the selector sends new flits
                  are lost, and its ``sel_ready`` is low. to other links. Flits kept in staging are
                  The selector sends no flit to link L.   sent after training, with window-valid 0.
``rx_rst_n_K``    ``rx_data_K`` is ignored, and its clock Link K/4's receiver searches for training
                  may be stopped. Link K/4's receiver is  marks and ignores other words until it is
                  untrained, so the link sends training   trained. Flits in its receive FIFOs are
                  and its ``sel_ready`` is low.           still granted and delivered.
================= ======================================= ==========================================

The ready and valid outputs are registers, so a ``core_rst_n`` that falls
between two ``core_clk`` edges takes them low on the next edge. A flit offered
on that edge while ``in*_ready`` still reads high is taken, and it is lost
with every other flit in the bridge.

A lane reset, and a transmit reset that loses a data flit, set the link's fault
bit, and a domain that lost a flit stops as the specification's section 8.3
describes. The register rule for a write done twice has one exception. A
``DOMAIN_STALL`` bit that was set again between the two writes, and is no
longer stalled at the second, is cleared by the second write.
