==========================
Kerikeri-ILB Specification
==========================

1 Design
========

Kerikeri-ILB is the interleave bridge on the compute die's side of the link
between a GPU compute die and its I/O die. Fabric traffic enters on two ingress
ports and leaves on two egress ports, and each port carries one 256-bit flit
per core cycle under valid/ready. On transmit, a link selector spreads the
flits over eight links and stamps every flit with the next sequence number of
its ordering domain. On receive, each link's four lanes are brought into
``core_clk``, aligned and checked, and one resequencer per egress port puts the
flits of every domain back in order. The sustained rate is two flits per core
cycle in each direction, with each link carrying one flit every four cycles.

The design has two levels. The top ``kerikeri_ilb`` holds the selector, the two
resequencers with their eight SRAMs, the register block and eight instances of
the hardened partition ``ilb_link`` (``u_link_0`` to ``u_link_7``, one per
link, with no parameter override). The levels are listed below with their
planned sizes and shares of the budgets.

================ ===================================== ========== ======= ======== ========
Level            Contents                              Cells      Ceiling Routing  IR share
================ ===================================== ========== ======= ======== ========
``ilb_link``     lanes, deskew, CRC, receive FIFOs,    21,000     42,000  M1 to M6 0.6%
                 staging, transmit FIFO, serializer
``kerikeri_ilb`` selector, resequencers, registers,    19,000 own 38,000  M1 to M7 1.4%
                 8 SRAMs, 8 partition instances
================ ===================================== ========== ======= ======== ========

The cell counts are planned estimates. ``DESKEW_DEPTH`` (6 to 12) is the only
sizing parameter. The first synthesis counts the cells, and the default of
``DESKEW_DEPTH`` is then set within its range to come nearest 21,000 cells per
partition. If the count is still far off, the planned size in this document is
corrected, and no logic is added or removed to reach it. Every round trip in
section 7 is derived at ``DESKEW_DEPTH`` 12, the largest depth, and also given
at the default of 8.

The fixed sizes of the design are given in the following table.

================== ===== ====================================================
Name               Value Meaning
================== ===== ====================================================
``FLIT_BITS``      256   flit width, header included
``HALF_BITS``      128   width of the ``sel_`` and ``rsq_`` channels
``LANES``          4     lanes per link, 16 bits each
``LINKS``          8     links, one partition each
``DOMAINS``        8     ordering domains, 0 to 3 on egress port 0, 4 to 7 on 1
``WINDOW``         32    resequencer window per domain
``LINK_CREDITS``   12    link credits per link and egress port
``RX_FIFO_DEPTH``  12    receive FIFO depth per egress port in a partition
``STAGING_DEPTH``  4     staging slots per link
``DESKEW_DEPTH``   8     words per lane, range 6 to 12, default of ``ilb_link``
``TRAIN_FLITS``    64    shortest training sequence in flits
================== ===== ====================================================

The ports and registers of both levels are specified in *Kerikeri-ILB Ports and
Registers*, which also gives the outcome wherever two requests meet on one
address or resource.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Every clock enters on an input port, and the clock names below are the names
used in the constraints and the sign-off limits. All functional clocks are
asynchronous to each other. The receive lane clocks share the reference of
``core_clk``, so they have no lasting frequency offset, but their phase is
unknown and drifts.

============= ====== ======================== ================== ============================================
Clock         Period Top ports                Partition ports    Logic
============= ====== ======================== ================== ============================================
``core_clk``  1 ns   ``core_clk``             ``core_clk``       fabric ports, selector, resequencers,
                                                                 registers, partition core side
``rx_clk_K``  1 ns   ``rx_clk_0`` to 31       ``rx_clk_0`` to 3  write side of one lane's elastic buffer
``tx_clk_L``  1 ns   ``tx_clk_0`` to 7        ``tx_clk``         read side of the transmit FIFO, serializer
``reg_clk``   10 ns  ``reg_clk``              none               register port handshake
``scan_clk``  10 ns  ``scan_clk``             ``scan_clk``       every register, in shift mode only
============= ====== ======================== ================== ============================================

Lane K of the top is lane K mod 4 of partition K/4. The top has no register on
``rx_clk_K`` or ``tx_clk_L``, which pass straight from the top's ports to the
partition pins. Setup uncertainty is 30 ps and hold uncertainty 10 ps on every
clock in both modes.

2.2 Resets
----------

Each clock domain has its own active-low reset port: ``core_rst_n``,
``reg_rst_n``, ``tx_rst_n_L`` and ``rx_rst_n_K`` at the top, and
``core_rst_n``, ``tx_rst_n`` and ``rx_rst_n_0`` to ``rx_rst_n_3`` in the
partition. A reset is asserted asynchronously and released through a two-stage
synchronizer (``ilb_reset_sync``) on its own clock, so it ends two clock edges
after the port rises. Every other register has a synchronous reset, because the
ASAP7 scan flops have no asynchronous reset. The reset handshake at each
crossing and the effect of each reset alone are given in section 8.

2.3 Modes
---------

Two static ports select the mode, as shown below.

=========== ============= =========== =====================================================
Mode        ``scan_mode`` ``scan_en`` Behaviour
=========== ============= =========== =====================================================
``func``    0             0           functional clocks, resets from their ports
``shift``   1             1           ``scan_clk`` at every clock root, resets held
                                      released, clock gates open
=========== ============= =========== =====================================================

A clock mux (``ilb_clock_mux``) at every clock root of both levels selects
``scan_clk`` while ``scan_mode`` is 1. The reset synchronizers are held
released while ``scan_mode`` is 1, and every clock gate (``ilb_clock_gate``)
passes its clock while ``scan_en`` is 1. The scan chains are stitched by the
flow. The top has eight chains, and chain i runs through the top's own flops
and then the four chains of ``u_link_i`` in series.

3 Flit and link format
======================

3.1 Flit
--------

A flit is 256 bits. Bits [31:0] are the header and bits [255:240] hold a
CRC-16 over bits [239:0]. The payload, bits [239:32], is carried unchanged from
ingress to egress. The fabric supplies the domain in bits [2:0], and the bridge
owns the other header bits, which are ignored at ingress. The header on the
link is laid out as follows.

======= ======================================== =======================================
Bits    Field                                    Written by
======= ======================================== =======================================
[2:0]   domain (training index in a training     fabric
        flit)
[4:3]   type: 0 data, 1 credit-only, 2 reserved, selector (data, credit-only), partition
        3 training                               (training, its own credit-only)
[12:5]  sequence number of the domain, mod 256   selector
[16:13] link credit total for egress port 0,     partition
        mod 16
[20:17] link credit total for egress port 1,     partition
        mod 16
[21]    window credit valid                      selector (0 in a partition's
                                                 credit-only flit)
[24:22] window credit domain                     selector
[30:25] window credit total of that domain,      selector
        mod 64
[31]    receiver trained (0 requests retraining) partition
======= ======================================== =======================================

A received flit of the reserved type is handled as a credit-only flit. A
credit-only flit has domain 0, sequence number 0 and a payload of zeros, and
one made by the partition also has window-valid 0. The egress flit is the flit
as it was carried on the link, with its link header, payload and CRC.

The CRC is CRC-16-CCITT (polynomial 0x1021, initial value 0xFFFF, no final
inversion) over flit bits [239:0], fed bit 0 first into a shift register that
shifts towards bit 15. It is written by the partition's transmitter after the
header is complete.

3.2 Credits as running totals
-----------------------------

Both kinds of credit travel as running totals, never as increments. A lost or
corrupted header therefore costs no credit for good, because the next good
header carries the same total or a later one.

* Link credits count, modulo 16, the flits popped from a receive FIFO of one
  egress port. The partition writes its two totals into every header it sends
  except training. The selector keeps the number of flits sent on each link for
  each egress port (modulo 16) and has ``LINK_CREDITS - ((sent - total) mod
  16)`` credits available.
* Window credits count, modulo 64, the flits of one domain released by the
  resequencer. The selector writes one domain's total into every data or
  credit-only header that it makes. Domains 0 to 3 and domains 4 to 7 form
  two groups, and the two headers made in a cycle carry one group each,
  swapping groups every cycle. Within a group the selector takes the next
  domain in rotation whose total changed since it was last sent, or the
  rotation's current domain when none did. A received total is accepted only if it is 1 to 32 ahead of the stored
  total, modulo 64, and is ignored otherwise, because totals of one domain sent
  on different links can arrive out of order.

A domain has ``(next_seq - stored_total) mod 64`` flits outstanding at the far
die, and its flits are held while that figure is 32.

3.3 Training flit
-----------------

A training flit carries a 3-bit index in word 0 of every lane, and the index
counts 0 to 7 flit by flit. A lane's index-0 mark therefore repeats every 32
words. The words of a training flit are given below.

============== ============================================= ========================
Word           Lanes                                         Value
============== ============================================= ========================
0              every lane                                    {13'h1C5B, index[2:0]}
1              lane 0                                        {15'h0, receiver trained}
1              lanes 1 to 3                                  16'hA55A
2, 3           every lane                                    16'hA55A
============== ============================================= ========================

Bits [4:3] of the word-0 mark read 3, so a training flit decodes as type 3. A
training flit carries no CRC and no credits.

The largest offset between two lanes at the deskew buffer is the tolerated
skew of ``DESKEW_DEPTH - 1`` words plus two words of crossing and phase, or 13
words at depth 12. Two index-0 marks on one lane are 32 words apart, which is
more than twice that offset, so a mark found within 13 words of the earliest
lane's mark can belong to one training flit only. A mark on word 0 of each flit
alone would give lane offsets only modulo 4.

3.4 Lane striping
-----------------

A link carries four 16-bit lanes at 1 GHz, which is 64 bits a cycle, so a flit
takes four cycles. In word W (0 to 3), lane N carries flit bits
[64W+16N+15 : 64W+16N]. Transmit FIFO word W is flit bits [64W+63 : 64W], and
lane N takes bits [16N+15 : 16N] of it. The header is in word 0 of lanes 0 and
1, and the CRC in word 3 of lane 3.

4 Transmit path
===============

4.1 Selector
------------

The selector in the top takes at most one flit from each ingress port's
two-entry skid buffer every cycle. A flit is held while its domain has 32 flits
outstanding. Otherwise it takes its domain's next sequence number. Two flits of
one domain sent in one cycle take consecutive numbers, ingress port 0 first.

Each stamped flit goes to the least-loaded link that can take it. A link can
take a flit when it meets all of the following conditions:

* it is enabled in ``LINK_ENABLE``,
* its ``sel_ready`` is high (both receivers trained, transmitter sending
  flits),
* it has a free staging slot in the selector's own count of 4,
* it has a link credit for the flit's egress port,
* its ``sel_`` channel is free.

A link's load is its number of staging slots in use, flits in flight to it
included, less its link credits available for the flit's egress port, and ties
go to the lower link number. The two ingress ports take first choice in
alternate cycles. The flit with first choice takes the least-loaded link for
its egress port, and the other flit takes its own least-loaded link, or the
next one when both would take the same link. The selector works out eligibility
and load order one cycle ahead of the pick, from the counts of the cycle
before, and masks a link picked in the current cycle. The partition returns one
staging slot on ``sel_slot_free`` each time a flit leaves staging, so a staging
queue never overflows.

The selector writes a window credit total into every header it makes. When a
total is pending and no stamped flit leaves in a cycle, the selector sends a
credit-only flit on the lowest-numbered link that is enabled, trained, free of
a channel transfer and has a free staging slot. A credit-only flit needs no
link credit, because it never enters a receive FIFO. Released credits therefore
reach the far die even when every ingress head waits for a window credit.

A flit crosses the ``sel_`` channel as two 128-bit halves in consecutive
cycles, bits [127:0] first. A link can start a flit every two cycles, so at the
sustained rate four of the eight channels are free in every cycle.

4.2 Partition transmitter
-------------------------

The partition's staging queue holds 4 flits. The framer builds one 64-bit word
per cycle and writes it into the transmit FIFO whenever the FIFO has room. At
each flit boundary it chooses training (section 6), the flit at the head of
staging, or, when staging is empty, a credit-only flit of its own. Into a
staged flit it writes its own link credit totals and receiver-trained bit, and
it appends the CRC to word 3. The staging slot is freed when the framer has
read the fourth word. The link therefore carries training, data or credit-only
flits back to back.

The transmit FIFO (``ilb_async_fifo``, 8 words of 64 bits) crosses from
``core_clk`` to ``tx_clk`` on two Gray pointer buses. The serializer starts
only at a flit boundary with a whole flit in the FIFO, reads one word per
``tx_clk`` cycle and drives the four lanes from registers on ``tx_clk``. If the
FIFO runs empty inside a flit, the serializer finishes the broken flit as its
words arrive and reports an underflow, which is a link fault. Whenever it has
no word to send, and during its reset, it drives the training fill word
(16'hA55A) on every lane, whose type field reads training, so a receiver that
frames those words raises no fault.

5 Receive path
==============

5.1 Lane crossing and deskew
----------------------------

Each lane enters its own elastic buffer (``ilb_async_fifo``, 8 words of 16
bits), written on ``rx_clk_N`` in every cycle and read on ``core_clk`` through
two Gray pointer buses. The read side starts once it sees 3 words and then
reads one word per cycle, which leaves room for the phase to wander by half a
cycle either way. A buffer that runs empty, or that the read side sees holding
5 words or more, is a lane error. The four lanes then enter the deskew buffer
in ``core_clk``, which aligns them on training index 0. Each lane's deskew
buffer holds ``DESKEW_DEPTH + 2`` words, because the crossing and the phase
between lanes can add two words of offset to the wire skew. The tolerated
lane-to-lane skew is ``DESKEW_DEPTH - 1`` words at 1 ns a word (7 ns at depth
8). A mark that is not found within the tolerance is a training failure.

Each partition has exactly ten Gray pointer buses: two for each lane and two in
the transmit FIFO.

5.2 Reassembly and receive FIFOs
--------------------------------

After deskew, the four words of a flit are reassembled and its CRC is checked.
A flit that fails the CRC is dropped and counted. A CRC error sets the link's
fault bit when the flit's type field reads data. From a flit that passes, the
link credit totals and any window credit total go to the selector on the
``sel_`` outputs, and the receiver-trained bit goes to the partition's own
transmitter. Credit-only and training flits end here. A data flit enters the
receive FIFO of its egress port (domain bit 2), and only then is an
``rsq_request`` pulse sent for it. A request is never sent for a flit that
failed its CRC, so the top's waiting count never needs a cancel.

The receive queue is two FIFOs of ``RX_FIFO_DEPTH`` flits, one per egress
port, so that one egress port never blocks the other. The far die holds
``LINK_CREDITS`` credits per link and egress port, which equals the FIFO depth,
so a FIFO can never overflow.

5.3 Resequencer
---------------

The top has one resequencer per egress port, each serving its four domains
with a 32-entry window per domain. Its memory is four 128x64 SRAMs
(``fakeregfile_128x64`` behind ``ilb_sram_128x64``, both ports on
``core_clk``), addressed by {domain[1:0], seq[4:0]}. SRAM n holds flit bits
[64n+63 : 64n].

The top keeps a count of waiting flits (0 to 12) for each partition and egress
port from the request pulses. In every cycle each egress port grants at most
one partition with a waiting flit, the two egress ports never grant the same
partition, and a partition granted in one cycle gets no grant in the next. The
granted partition pops the flit and sends it as two halves. The first half is
written into SRAMs 0 and 1 and the second half, one cycle later, into SRAMs 2
and 3, so each egress port can take one flit per cycle. The window and
duplicate check is made on the first half, whose header holds the sequence
number. A flit whose sequence number is outside the window (32 from the head)
or already present writes neither half, is dropped and is counted as a protocol
error. The presence bit is set with the second half.

5.4 Release loop and egress
---------------------------

The release loop takes one cycle. It looks up the presence bit at each of the
four domains' heads, picks one present head round-robin, clears its presence
bit, advances the head and reads all four SRAMs at that address. The read data
is registered into a two-entry egress buffer, and ``out_valid`` and
``out_flit`` come from that buffer's registers. The SRAM's output register
keeps the last word read until the next read and serves as a third entry. A
read is issued unless a read is already waiting there and the buffer's spare
entry is full, so ``out_ready`` stays out of the release loop and the loop
still releases one flit per cycle. ``out_ready`` low loses no data. Every
release adds one to its domain's window credit total, which the selector
carries back to the far die.

6 Training
==========

Training is a two-way handshake. Each end reports in bit 31 of every header,
and in word 1 of lane 0 of every training flit, whether its own receiver is
trained. The transmitter sends training flits in the following cases:

* after a core reset or a transmit reset,
* while its own receiver is not trained,
* while the far receiver's last reported trained bit is 0.

Once started, training lasts at least ``TRAIN_FLITS`` (64) flits and then goes
on while either receiver is untrained. Data and credit-only flits are sent only
when both receivers are trained. A transmit reset also clears the core side's
copy of the far receiver's trained bit, so stale headers from before the reset
cannot end training early. ``sel_ready`` is high when the own receiver and the
far receiver are trained, the transmitter is out of reset and the training
sequence has ended.

The receiver becomes trained when all four lanes have shown an index-0 mark
within ``DESKEW_DEPTH + 1`` words of the first and the next training flit
arrives with the same word 0 on every lane. It loses training in four cases:

* the core side of any of its lanes is in reset,
* a lane's elastic buffer reports an error,
* four consecutive flits fail the CRC,
* a training flit arrives with word 0 differing between lanes.

The third case recovers a receiver that kept an old flit boundary after the
far transmitter was reset. A search for marks during normal traffic is not
used, because payload on any lane can equal a mark.

7 Round trips and latency
=========================

The stages below are taken from the RTL at the largest skew (``DESKEW_DEPTH``
12, so 11 words) and include a PHY and die-to-die latency of 4 cycles in each
direction. They count core cycles. Where a stage waits for a flit boundary, a
clock phase or another requester, its range is given, and the running total
uses the largest value. Besides the wait for a grant, three stages of the
partition set most of the spread:

* The framer starts a flit only at its own flit boundary, 0 to 3 cycles away.
* The framer writes whenever the transmit FIFO has room, and its write side
  sees the read pointer 2 to 3 cycles late, so 5 to 6 words stand in the FIFO.
  A word reaches ``tx_data`` 5 to 7 cycles after its write, phase included.
* A received word takes 6 to 7 cycles from the pin to the deskew buffer: the
  lane register, the write, the pointer synchronizer with its phase, and the
  read-side fill of about 3 words.

7.1 Link credit round trip
--------------------------

A link credit of link L and egress port P leaves the selector with a flit and
comes back when the far partition pops that flit and sends its new total on the
reverse link. The round trip is derived stage by stage in the following table.
Die A sends the flit and die B returns the credit.

===== ============================================================= ====== =====
End   Stage                                                         Cycles Total
===== ============================================================= ====== =====
A     selector's pick registered, credit taken                      1      1
A     first half in the central output register                     1      2
A     first half at the partition's north edge                      1      3
A     second half at the north edge                                 1      4
A     flit written into staging                                     1      5
A     wait for the framer's next flit boundary                      0-3    8
A     word 0 built with the header totals                           1      9
A     word 0 written into the transmit FIFO                         1      10
A     word 0 on ``tx_data``                                         5-7    17
A     word 3 on ``tx_data``                                         3      20
PHY   PHY and die-to-die                                            4      24
B     lane-to-lane skew, latest lane                                11     35
B     word 3 through the lane register and elastic buffer           6-7    42
B     last word leaves deskew                                       1      43
B     CRC checked, flit in receive FIFO P, request at north edge    1      44
B     request counted, grant registered, grant at north edge        3      47
B     wait for a grant behind other partitions                      0-8    55
B     grant taken, flit popped, link credit total P incremented     1      56
B     wait for the framer's next flit boundary                      0-3    59
B     word 0 built with the new total                               1      60
B     word 0 written, through the transmit FIFO onto ``tx_data``    6-8    68
B     word 3 on ``tx_data``                                         3      71
PHY   PHY and die-to-die                                            4      75
A     skew, lane register, elastic buffer, deskew                   18-19  94
A     CRC checked, totals in the partition's output register        1      95
A     totals registered in the selector                             1      96
A     returned credits counted                                      1      97
A     credit count and link eligibility updated                     1      98
A     next pick that can use the credit                             1      99
===== ============================================================= ====== =====

The credit is taken by the pick registered at the end of cycle 1 and can be
used again by the pick registered at the end of cycle 99. The round trip is
therefore 78 to 98 cycles at depth 12, 88 in the middle of its range, and 70 to
90 cycles at depth 8. The grant wait of up to 8 cycles allows for seven other
partitions ahead in the round-robin and one cycle lost to the other egress
port.

An egress port takes one flit per cycle from eight links, so each link and
egress port pair carries one flit in 8 cycles at the sustained rate. At depth
12 the middle of the range needs 88 / 8 = 11 credits. ``LINK_CREDITS`` is 12,
which covers 96 cycles. Only when every wait is at its largest at once does the
round trip exceed that cover, by 2 cycles, which costs at most 2% of that
pair's rate while it lasts. At depth 8 the cover holds over the whole range.
The 4-bit totals hold up to 15 credits.

With the 8 credits first planned, the credits cover only 64 cycles, less than
the shortest round trip at depth 8. Each egress port then carries at most 64 /
80 = 0.80 flits per cycle at depth 8 and 64 / 88 = 0.73 at depth 12, which is
1,600 and 1,455 flits per 1,000 cycles for both ports together, against the
required 1,995. Even the shortest round trip (70 cycles) allows only 1,829.

The receive FIFO of each egress port holds ``LINK_CREDITS`` flits, so it can
never overflow.

7.2 Staging slots
-----------------

A staging slot is taken with the selector's pick and returned when the framer
has read the last word of the flit, as shown in the following table.

=============================================================== ====== =====
Stage                                                           Cycles Total
=============================================================== ====== =====
selector's pick registered, slot taken                          1      1
halves at the north edge, flit written into staging             4      5
wait for the framer's next flit boundary                        0-3    8
four words read, slot freed, ``sel_slot_free`` registered       4      12
``sel_slot_free`` registered in the selector                    1      13
slot count and link eligibility updated                         1      14
next pick that can use the slot                                 1      15
=============================================================== ====== =====

The slot round trip is at most 14 cycles. A link sends one flit in 4 cycles, so
it needs 14 / 4 = 3.5 slots to stay busy. ``STAGING_DEPTH`` is 4, which covers
16 cycles. Because the selector counts the slots itself, a link with every
other link disabled is offered no more flits than it drains.

7.3 Window round trip
---------------------

A window credit of domain d leaves the near selector with a stamped flit and
returns when the far resequencer has released that flit and its new total has
crossed back. The round trip is built from the stages of sections 7.1 and 7.5,
as shown below.

=============================================================== ====== =====
Stage                                                           Cycles Total
=============================================================== ====== =====
flit stamped, last word leaves deskew at the far die (7.1)      43     43
wait for a grant                                                0-8    51
request to release, uncontended (7.5, cycles 1 to 9)            9      60
release pulse registered in the resequencer and the selector    2      62
released total counted and marked pending                       1      63
wait for a header that carries the domain's group               0-4    67
carrying flit, pick to last word leaving deskew at the near die 42     109
CRC checked, total in the partition's output register           1      110
total registered in the selector                                1      111
total checked against the stored one, newest chosen             2      113
stored total and outstanding count updated                      2      115
next pick that can use the credit                               1      116
=============================================================== ====== =====

The round trip is 91 to 115 cycles at depth 12. Each header carries one
domain's total, and two headers per cycle serve the two groups of four domains,
so a changed total waits at most 4 cycles for its header. At the sustained rate
each ingress port spreads its flit per cycle over its four domains, so a domain
sends one flit in four cycles and needs at most 115 / 4 = 29 credits. The
window of 32 covers 128 cycles, a margin of 13 cycles. A single domain that
takes a whole ingress port is held by its window to about 32 / 103, or 0.3
flits per cycle, in the middle of the range.

7.4 Age of a window total
-------------------------

A window total is accepted when it is 1 to 32 ahead of the stored one, modulo
64, so a total that a later total has passed by 32 releases or more would be
read as new. A domain releases at most one flit per cycle, and a header carries
the total of the cycle in which it is built, so two headers whose totals differ
by 32 are built at least 32 cycles apart. The older one is misread only if its
crossing takes at least 32 cycles longer than the newer one's. The spread of the
crossing time between two headers on different links is derived in the
following table.

============================================ ======
Stage                                        Spread
============================================ ======
flits ahead in staging, up to 3              12
framer's flit boundary                       3
transmit FIFO                                2
lane-to-lane skew of the latest lane         11
lane register and elastic buffer             1
total                                        29
============================================ ======

The spread is 29 cycles at depth 12 and 25 at depth 8, so 3 cycles of margin
remain at depth 12 and 7 at depth 8. The PHY and die-to-die latency is taken as
equal on every link, and any difference between links, or any stage later added
to this path that varies by link, uses up part of that margin.

The selector holds a domain when exactly 32 flits are outstanding. Because no
total is misread, the count never passes 32, and the test is the same as a
test for 32 or more.

7.5 Uncontended latency
-----------------------

An in-order flit that meets no other traffic reaches its egress port 11 cycles
after its last word leaves deskew, against the limit of 12. The stages are
fixed in the following table, and the testbench measures and asserts the
figure.

======= ========================================================================
Cycle   Stage complete at the end of the cycle
======= ========================================================================
0       last word leaves deskew into reassembly
1       CRC checked, flit written into its receive FIFO, request pulse
        registered at the north edge
2       request at the central logic, waiting count incremented
3       grant registered at the central logic
4       grant at the partition's north edge
5       first half registered at the north edge
6       first half at the central logic
7       SRAMs 0 and 1 written, window and duplicate check
8       SRAMs 2 and 3 written, presence set
9       release, SRAM read address taken
10      read data in the egress buffer
11      ``out_valid`` high
======= ========================================================================

Every channel signal is registered at the partition's north edge and again at
the central logic, so each direction costs two register stages. Because the
request is sent only after the CRC check, no request is ever withdrawn. Cycle 9
reads SRAMs 2 and 3 in the cycle after their write, which returns the new data.

8 Resets and link faults
========================

8.1 Reset handshake at a crossing
---------------------------------

A clock other than ``core_clk`` can be stopped while its domain is in reset, so
every crossing has a reset handshake (``ilb_crossing_reset``). Both sides of a
lane or transmit crossing take the AND of the crossing's own reset port and
``core_rst_n``. The far side is released by a synchronizer on its own clock.
The core side is released by a synchronizer on ``core_clk`` and is then held
further until it has seen the far side released, through a synchronizer on
``core_clk``. A core side therefore never reads a stale pointer from a stopped
clock. Only one direction of handshake is needed, because ``core_clk`` never
stops and the core side is reset on every reset of the crossing.

8.2 Reset of one domain alone
-----------------------------

No port accepts a transfer while the logic behind it is in reset. The effect of
each reset when it is asserted alone is given in the following table.

================= ================================================================
Reset             Effect
================= ================================================================
``core_rst_n``    Bridge reset. Every queue, window, counter, credit and register
                  clears, every crossing resets with it, and the links retrain
                  after release. ``in0_ready`` and ``in1_ready`` stay low until at
                  least one enabled link is trained. The far die must be reset
                  too, because sequence numbers and windows restart at zero.
``reg_rst_n``     The register port's handshake in ``reg_clk`` clears, and the
                  registers keep their values. ``reg_ack`` stays low during the
                  reset.
``tx_rst_n_L``    Link L's transmit FIFO and serializer clear. Flits in the
                  transmit FIFO are lost, which is a link fault if any was a data
                  flit. Flits in staging are kept and are sent after training.
                  The transmitter trains again, and ``sel_ready`` is low until
                  it has finished.
``rx_rst_n_K``    Lane K's elastic buffer clears and link K/4's receiver loses
                  training. The flit in progress and every flit that arrives
                  before the receiver is trained again are dropped, and the
                  loss of training sets the link's fault bit. Flits already in
                  the receive FIFOs are kept. The untrained receiver makes both ends
                  retrain, as section 6 describes.
================= ================================================================

The outcome at each port in the first cycle after each reset ends is given in
*Kerikeri-ILB Ports and Registers*, section 6.

8.3 Link faults
---------------

The bridge has no link-level retry. A flit lost on a link, through a lane or
transmit reset or a CRC error, leaves a gap in its domain's sequence. The
gapped domain stops at the resequencer, its window fills, and the ingress port
whose head flit belongs to that domain then stops too.

The partition sets its fault bit on every event that can cost a data flit, as
listed below. The bit stays set until a core reset.

* a flit whose type field reads data fails its CRC,
* a lane reset or a lane error ends training while the receiver is trained,
* a data flit finds its receive FIFO full,
* a flit finds the staging queue full,
* a transmit reset finds a data flit in the transmit FIFO or in the framer,
* the serializer runs out of words inside a flit.

A domain whose head has been missing for 1024 cycles while a later flit is
present is flagged as stalled. Recovery is ``core_rst_n`` on both dies. Credits
are not lost in a fault, because they travel as running totals.

A CRC error on a flit whose type field does not read data loses no data, so it
sets no fault. A window total that such a flit carried is sent again only when
the domain's total changes, or when a data header carries it in rotation. If the
far die has no data to send on any link, a domain whose total was lost this way
stays held with no fault latched. This is an open hazard of the design.

A replay buffer would avoid the stop, but it would add about a quarter to the
partition, and link-level retry is not required of the bridge.

9 Floorplan
===========

9.1 Partition
-------------

The partition is a 2:1 rectangle. Lanes sit on the outer (south) long edge in
lane order, with each lane's receive pins, clock and transmit pins together.
The link's ``tx_clk`` and ``tx_rst_n`` sit between lanes 1 and 2. The core-side
ports sit on the inner (north) edge, with ``sel_`` to the west, ``rsq_`` to the
east, and ``core_clk``, ``core_rst_n``, ``csr_`` and scan between them. Each
lane's elastic buffer and serializer lie in a column above its pins. Deskew,
reassembly and CRC lie in the middle band, and staging and the receive FIFOs in
the north band. The source register and first synchronizer stage of each Gray
bus are placed together in a small region, and the bus is routed on M2 to M4.

Utilization counts the partition's cells over its core area and starts at 54%.
The outline follows from the cell area as shown below. The cell area is a
planned figure until the first synthesis sets it.

============================== ================ ================================
Quantity                       Value            Source
============================== ================ ================================
cell area, flops in scan form  4,400 um2        planned, first synthesis sets it
core area                      8,150 um2        cell area / 0.54
core outline (2:1)             127.7 x 63.8 um  width = sqrt(2 x core area)
block outline                  132.0 x 68.1 um  core and a 2.16 um margin
block area                     8,990 um2
============================== ================ ================================

Every third M6 track over the partition carries no partition metal. The
partition's flow puts routing blockages on those tracks, and its LEF shows them
as obstructions so that the top keeps off them as well. Power reaches the
partition as M6 straps between the reserved tracks.

9.2 Top
-------

The top is a row of the eight partitions along the south edge, partition 0 at
the west, with 8 um channels between them (at most 12 um). The channels are
placement blockages, because rows that narrow get no well taps. A strip lies
north of the row, 67 um deep at the planned areas (table below). Its central span holds the selector, the
resequencers and the registers under the fabric ports, which sit on the north
edge near the centre.

Utilization counts the top's own cells, the SRAMs and the partitions over the
core area and starts at 52%. The outline is derived in the following table
from the planned partition outline.

============================== ================ ================================
Quantity                       Value            Source
============================== ================ ================================
partitions                     71,950 um2       8 x 8,990 um2
SRAMs                          2,250 um2        8 x 8.36 x 33.6 um
own cells                      3,980 um2        planned, 19,000 cells at the
                                                partition's mean cell area
total                          78,180 um2
core area                      150,350 um2      total / 0.52
row width                      1,112 um         8 x 132.0 + 7 x 8 um
core depth                     135.2 um         core area / row width
strip depth                    67 um            core depth less the partition
============================== ================ ================================

The width is set by the partition row, and the depth by the 52% start. The
strip therefore holds few cells outside its central span, and its depth is more
than its wiring needs (section 9.3).

9.3 Strip wiring cut
--------------------

A partition's channels hold the signals counted in the following table.

===================== ======= ==================================================
Group                 Signals Ports
===================== ======= ==================================================
``sel_`` channel      150     valid, last, data (128), slot_free, ready,
                              credit_0 (4), credit_1 (4), window_valid,
                              window_domain (3), window_total (6)
``rsq_`` channel      135     request (2), grant_valid, grant_port, valid, last,
                              port, data (128)
``csr_`` status       11      rx_trained, far_trained, fault, crc_errors (8)
reset and scan        3       ``core_rst_n``, the chain's ``scan_in`` and
                              ``scan_out``
total                 299
===================== ======= ==================================================

Partitions 3 and 4 lie under the central span. Left of it, the channels of
partitions 0 to 2 run east-west on M4 (pitch 48 nm, 20.8 tracks per um) and M6
(pitch 64 nm, 15.6 tracks per um), 36.5 tracks per um together. The cut at the
west edge of the central span is worked out below, and the east side is the
same.

======================================= ===============
Quantity                                Value
======================================= ===============
signals in the cut (3 x 299)            897
usable signals per um at 60% of tracks  21.9
depth needed                            41 um
signals offered in 60 um                1,313
signals offered in the 67 um strip      1,466
depth needed with 256-bit channels      76 um
======================================= ===============

These figures differ slightly from the first estimate of about 290 signals per
partition, 870 in the cut and 40 um of depth, because the recount includes the
``csr_`` status, the reset and the scan chain. The conclusion is unchanged. A
cut with no macro in it offers 1,313 signals in 60 um and 1,466 in the derived
67 um strip, against 897. The channels are 128 bits wide, because full 256-bit
channels (about 1,667 signals) would need 76 um, more than the strip.

9.4 SRAM groups
---------------

The SRAMs are 8.36 by 33.6 um, with every pin on the west edge on M4 and M1 to
M4 blocked over them. Two stacked (67.2 um) would fill the strip's whole depth,
so each egress port's group of four stands in a row inside the central span,
with a pin-escape gap of about 12 um west of each macro. No channel runs past a
macro, and the channels end at the edges of the central logic. Because each
partition's channels are registered at its north edge and again at the central
logic, each wire segment has a full cycle.

10 Clocks and timing budgets
============================

10.1 Clock trees
----------------

The ``core_clk`` port is at the centre of the north edge. A spine along the
strip feeds the top's registers, the SRAM clock pins and each partition's
``core_clk`` pin. A partition pin is reached early by the partition's own
insertion delay, as its timing view gives it, so that skew across the hierarchy
stays within 100 ps and insertion within 600 ps.

Each ``rx_clk_K`` and ``tx_clk_L`` port sits beside its partition's pins and
feeds a small tree inside the partition, which must stay within 350 ps of
insertion and 80 ps of skew. The lane trees aim at 150 ps, as section 10.2
explains.

10.2 Lane ports and hold
------------------------

The top has no register on the lane clocks, so the lane ports are timed against
the clock pin at both levels. A partition timed against its own mean clock
arrival would fold its insertion into the hold arc of its timing view and hide
a hold miss at the top.

With the clock pin as reference, an ``rx_data`` input arrives at least 50 ps
after the clock edge, and the capturing flop sees the edge one lane tree
insertion later. The hold budget at a 150 ps tree is derived below.

============================================ =========
Term                                         Value
============================================ =========
lane tree insertion                          +150 ps
hold uncertainty                             +10 ps
minimum input delay                          -50 ps
data delay needed before the capture flop    110 ps
                                             plus the flop's hold time
============================================ =========

Every receive input therefore needs about as much data delay as the lane tree's
insertion, so the flow places that delay next to the pins and keeps it out of
the elastic buffers' columns. A deeper tree would need more delay on all 512
receive bits. At setup, the same input has 400 ps of input delay and the delay
above against a period of 1,000 ps, which leaves over 400 ps.

A ``tx_data`` output is launched from a flop one transmit tree insertion after
the pin edge and must arrive 400 ps before the next edge. At the insertion
limit of 350 ps, with about 100 ps of clock-to-output and wire and 30 ps of
uncertainty, about 120 ps remains. At a 150 ps tree about 320 ps remains.

10.3 Partition port budgets
---------------------------

Every ``sel_``, ``rsq_`` and ``csr_`` signal has one register at the
partition's north edge and one at the central logic, so each segment has one
cycle. The cycle is split as shown below. The top's share covers the
clock-to-output of the central register and up to about 600 um of buffered
wire. The partition's ports are timed against the mean arrival of its
``core_clk`` tree.

====================================== ====== =====================================
Ports                                  Budget Constraint at the partition pins
====================================== ====== =====================================
inputs ``sel_valid``, ``sel_last``,    600 ps input delay 600 ps on ``core_clk``
``sel_data``, ``rsq_grant_*``
outputs ``sel_*``, ``rsq_*``,          600 ps output delay 600 ps on ``core_clk``
``csr_*``
inside the partition                   400 ps pin to north-edge flop, or flop to pin,
                                              30 ps of uncertainty included
====================================== ====== =====================================

11 Power grid and IR drop
=========================

The partition's grid is M1 and M2 rails, M5 straps and M6 straps that serve as
its power pins. The top adds M7 straps over the whole die and an M8 and M9
mesh. The top is fed from a bump pattern with one VDD and one VSS bump every 50
um, and an extra bump pair over each SRAM group, each bump given as its pad
footprint on the M9 straps.

The partition's drop and the top's drop add, so the 2% limit per rail is shared
out as follows.

================ ======== ====================================================
Level            IR share Main load
================ ======== ====================================================
``ilb_link``     0.6%     from the M6 power pins to the rails
``kerikeri_ilb`` 1.4%     from the bumps to the partition pins and SRAM pins
total            2.0%
================ ======== ====================================================

Each SRAM is counted at 5 mW for analysis. A group of four is 20 mW over 1,124
um2 of macro, about 17 W/mm2, so M5 straps cross the macros' M4 supply pins and
the extra bump pair sits over each group.

12 Verification plan
====================

12.1 Testbench
--------------

The top-level testbench is self-checking and written from this specification by
an engineer other than the RTL's author. It loops each link's transmit lanes
back to its receive lanes through a lane model with a base delay of 4 cycles
(the PHY latency of section 7), drifting phase on every ``rx_clk_K``, skew up
to ``DESKEW_DEPTH - 1`` words and, in one run, the worst phase between lanes.
Every flit is checked for loss, order and payload. The partition is tested
where it stands, by this testbench. The runs are listed below, and all of them
together must take less than 40 seconds.

=================== ========================================================
Run                 Checks
=================== ========================================================
workload            sustained traffic, ingress port 0 to domains 0 to 3 and
                    port 1 to domains 4 to 7, each at one flit per cycle.
                    Over an 8,192-cycle steady window it prints
                    ``FIGURE ingress_flits_per_kcycle N`` and
                    ``FIGURE egress_flits_per_kcycle N``, each at least 1995
max_skew            skew of ``DESKEW_DEPTH - 1`` words with the worst phase
                    between lanes, unequal skew between links, and a lane
                    that joins during training
core_reset          ``core_rst_n`` in mid-traffic, registers back at their
                    reset values, and traffic on every link afterwards
reg_reset           ``reg_rst_n`` during an access, and an access in the first
                    ``reg_clk`` cycle after it
tx_reset            a transmit reset in mid-traffic with its clock stopped, the
                    link fault, and recovery by ``core_rst_n``
rx_reset            a lane reset in mid-traffic with its clock stopped, the
                    link fault, and recovery by ``core_rst_n``
tx_reset_idle       a transmit reset on a link without data, then all traffic
                    on that link alone
crc_error           an injected CRC error, the stalled domain and the status
                    registers, and recovery by ``core_rst_n``
backpressure        both egress ports held until every window is full, then
                    full traffic, then one egress port held
single_link         one link enabled at the full ingress rate
latency             uncontended latency asserted at 12 cycles or less, and
                    back-to-back flits from one partition to one egress port
registers           every register, and accesses that meet hardware updates
=================== ========================================================

12.2 Models
-----------

A Python reference model at flit level, with its own tests, and two Murphi
models of the ordering protocol come before the RTL. The message model has two
links, two domains, a window of 2 and one link credit, and includes the case in
which only window-full domains have data. The pipeline model follows one
resequencer cycle by cycle with three domains. ``make model`` runs them outside
CI. Their sizes, what they leave out and the run that checked them are given in
*Kerikeri-ILB Protocol Models*.

The cases that the models found, and where this specification settles each of
them, are listed below. Each case is also a test, as *Kerikeri-ILB Protocol
Models*, section 6, lists.

==== ================================================== =====================
ID   Case                                               Settled in
==== ================================================== =====================
M1   only window-full domains have data, and their      4.1, credit-only
     totals wait at the far selector                    flits
M2   totals of one domain on two links arrive out of    3.2, totals 1 to 32
     order                                              ahead only
M3   a total passed by a whole window of releases is    7.4, age bound
     read as new
M4   a total lost with its credit-only flit holds its   8.3, open hazard
     domain
M5   presence set with the first half lets a release    5.3, presence set
     read the second half too early                     with the second half
M6   a flit 32 ahead, written before its check,         5.3, check before
     overwrites the present flit                        write
M7   a release stall that ignores the current pop       5.4, SRAM output as a
     overfills the egress buffer                        third entry
==== ================================================== =====================

12.3 Sign-off and the project's own checks
------------------------------------------

Each level has a sign-off configuration, run in the modes ``func`` and
``shift``. Only a SIGNOFF PASS at every level is signed off. The project's own
scripts measure what the command does not:

* flat timing across the hierarchy at SS and FF, hold at FF on every
  ``rx_data`` input included,
* clock insertion and skew at both levels,
* the Gray report, with each bus's worst delay (500 ps or less) and bit spread
  (100 ps or less) at SS and FF,
* SLVT share, utilization of each level as defined in section 9, and the
  reserved M6 tracks,
* the summed IR drop per rail, partition plus top,
* a scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown after
  reset.
