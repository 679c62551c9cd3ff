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
sizes and shares of the budgets.

================ ===================================== ============ ======= ======== ========
Level            Contents                              Cells        Ceiling Routing  IR share
================ ===================================== ============ ======= ======== ========
``ilb_link``     lanes, deskew, CRC, receive FIFOs,    about 23,700 42,000  M1 to M6 0.6%
                 staging, transmit FIFO, serializer
``kerikeri_ilb`` selector, resequencers, registers,    about 32,500 38,000  M1 to M7 1.4%
                 8 SRAMs, 8 partition instances        of its own
================ ===================================== ============ ======= ======== ========

The cell counts come from the first syntheses. Run P1 counted 23,733 cells in
the partition at ``DESKEW_DEPTH`` 8, and run T1 counted 32,497 cells of the
top's own. The plan had estimated 21,000 and 19,000. ``DESKEW_DEPTH`` (6 to 12)
is the only sizing parameter, and it is set to 6, the depth in its range that
comes nearest 21,000 cells. Run P4 counted 23,266 cells in the partition at
depth 6.
No logic was added or removed to meet the estimates. Every round trip in
section 7 is derived at depth 6 and also given at depth 12, the limit of the
range.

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
``DESKEW_DEPTH``   6     words per lane, range 6 to 12, default of ``ilb_link``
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
asynchronous to each other. The receive lane clocks and the transmit clocks
share the reference of ``core_clk``, so they have no lasting frequency offset,
but their phase is unknown, and that of the lane clocks drifts. The far die
recovers its lane clocks from the transmit lanes and needs them on the
reference of its own ``core_clk``.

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
after the port rises. The crossings are the exception (section 8.1). The core
side of a crossing is asserted as well as released through a plain two-flop
synchronizer on ``core_clk``, behind a request flop that clears
asynchronously, and the far side stays in reset for a set number of its own
edges after the fall. Every other register has a synchronous reset, because the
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
flow once the clock trees are built. Within each tree the flops of one leaf
buffer are stitched together, so that most links between flops see only one
leaf net's skew and need no hold delay. A lockup latch is placed wherever a
chain passes from one tree to another. The top has eight chains, and chain i
runs through the top's own flops and then the four chains of ``u_link_i`` in
series.

At the top, each partition's ``scan_clk`` pin takes the top's ``core_clk``
root behind its clock mux, gated by ``scan_mode``, not the ``scan_clk`` port.
In ``shift`` the partitions therefore receive ``scan_clk`` through the same
spine, and at the same point, as their ``core_clk`` pins, and their own muxes
pass it to every partition register. In ``func`` the pin is held low. The gate
is in the top's RTL, and the clock stage gives each partition a copy of it
beside its pins (section 10.1). Capture (``scan_mode`` 1 with ``scan_en`` 0)
is not a mode of this block and is not timed. The registers run of the
testbench checks it functionally (section 12.1), with the roots of
``core_clk``, ``reg_clk`` and every ``tx_clk`` on ``scan_clk`` and the
synchronizers of ``core_rst_n`` and ``reg_rst_n`` held released. The
partition's timing view carries both modes, and the top's ``shift``
constraints disable its arcs on ``core_clk``, ``tx_clk`` and ``rx_clk_0``
to 3. Fed from the port, the pins were reached 69 to 773 ps after the edge
through repair buffers, against about 964 ps at the top's registers, and the
``shift`` hold misses at the partitions' ports followed that spread (sign-off
S8 on run T22).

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
one made by the partition also has window-valid, window domain and window
total 0. The egress flit is the flit as it was carried on the link, with its
link header, payload and CRC.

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
  domain in rotation whose total is pending, or the rotation's current domain
  when none is. A total is pending when it changed since it was last sent, and
  every 128 cycles the next domain in turn is made pending as well, so each
  total is sent again at least once in 1,024 cycles while a link is open.

A domain has ``(next_seq - stored_total) mod 64`` flits outstanding at the far
die, and its flits are held while that figure is 32. Totals of one domain sent
on different links can arrive out of order. A received total is therefore
accepted only if it is ahead of the stored total, modulo 64, by at least 1 and
by no more than the flits outstanding, and is ignored otherwise. A true total
can never be ahead of the flits stamped, so the rule rejects only old totals,
and it is stricter than a test for 1 to 32 ahead. An old total is misread only
when it is at least 64 less the outstanding count behind the stored one, which
is 32 or more (section 7.4).

3.3 Training flit
-----------------

A training flit carries a 3-bit index in word 0 of every lane, and the index
counts 0 to 7 flit by flit. A lane's index-0 mark therefore repeats every 32
words. The words of a training flit are given below.

============== ============================================= ========================
Word           Lanes                                         Value
============== ============================================= ========================
0              every lane                                    {13'h1C5B, index[2:0]}
1              lane 0                                        {TRAIN_FILL[15:1],
                                                             receiver trained}
1              lanes 1 to 3                                  16'hA55A
2, 3           every lane                                    16'hA55A
============== ============================================= ========================

``TRAIN_FILL`` is 16'hA55A. Bits [4:3] of the word-0 mark and of lane 0's word
1 read 3, so a training flit decodes as type 3 wherever a receiver frames it.
A lane whose transmitter is in reset or has not started carries
``TRAIN_FILL``, whose bits [4:3] also read 3. Words cut from training or idle
lanes at a wrong flit boundary therefore read as type training. A training
flit carries no CRC and no credits.

The largest offset between two lanes at the deskew buffer is the tolerated
skew of ``DESKEW_DEPTH - 1`` words plus two words of crossing and phase, which
is 7 words at depth 6 and 13 at depth 12. Two index-0 marks on one lane are 32
words apart, which is more than twice that offset, so a mark found within the
offset of the earliest lane's mark can belong to one training flit only. A mark
on word 0 of each flit alone would give lane offsets only modulo 4.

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
two-entry buffer every cycle. A flit is held while its domain has 32 flits
outstanding. Otherwise it takes its domain's next sequence number.

The flits of one domain are stamped in the order in which the ingress ports
accepted them, across both ports. Flits accepted on both ports in one cycle
count ingress port 0 first. Each buffer entry carries a small age tag for this
purpose, the number of flits in the other buffer that were accepted before it
(0 to 2), which falls as the other port's head leaves. The order is kept by two
rules:

* Of two heads in one domain, the older is stamped first, and when both are
  sent in one cycle they take consecutive numbers.
* A head waits while the other buffer holds an earlier flit of its domain
  behind that buffer's head.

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
go to the lower link number. The head with first choice takes the
least-loaded link for its egress port, and the other head takes its own
least-loaded link, or the next one when both would take the same link. Of two
heads in one domain the older has first choice. Otherwise first choice goes
to the ingress port that lost the last contest, where a contest is a cycle in
which both heads could go and only one was sent. A cycle without a contest
leaves first choice where it is. Alternating first choice every cycle would
alias with a link that frees a slot at a fixed period and could starve one
port. The selector works out eligibility and load order one cycle ahead of the
pick, from the counts of the cycle before. A link picked in one cycle carries
its second half in the next, so the pick also sets a block register for that
link, and the next pick masks the registered eligibility with it. No pick
reaches the eligibility or load registers in its own cycle. The staging-slot
and credit counts take a pick one cycle after it, from the dispatch registers,
and eligibility is formed from those counts, so a link with a full staging
queue or no link credit is never eligible. The partition returns one staging
slot on ``sel_slot_free`` each time a flit leaves staging, so a staging queue
never overflows.

The sequence and outstanding counts of each domain take the stamps of a cycle
one cycle late, from a two-bit stamp count per domain. The current values,
which stamp the next flits and are read through the registers, are the counts
plus that stamp count. The window-full and last-slot flags are registered from
the exact next count, so the late update never lets a domain pass 32
outstanding flits.

The selector writes a window credit total into every header it makes. When a
total is pending and no head is sent in a cycle, the selector sends a
credit-only flit on the lowest-numbered spare link, one that is enabled,
trained, has a free staging slot and was not picked in the cycle before. A
credit-only flit needs no link credit, because it never enters a receive FIFO.
Released credits therefore reach the far die even when every ingress head
waits for a window credit. The refresh of section 3.2 also brings home a total
that was lost on a link or left out of a stale header (section 7.4), even on
a bridge without traffic.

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
it appends the CRC to word 3. A staged flit that waited in any cycle in which
the link was not sending (``sel_ready`` low, during training or a transmit
reset) leaves with window-valid 0, because its total may be too old (section
7.4). The staging slot is freed when the framer has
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
reads one word per cycle, which leaves room for the phase to wander by up to
half a cycle either way of the lane's phase when its read side started. A
buffer that runs empty, or that the read side sees holding 5 words or more, is
a lane error.

The write side refuses a word while it sees 8 words. Each side sees the other's
pointer through two flops, so at a steady phase the read side sees 3 words
fewer than the write side, and 5 words on the read side is a full write side.
A lane whose phase moves early past this margin is therefore found in one of
two ways:

* A lane that moves early by two words at 0.2 ns per cycle (ten lane cycles of
  0.8 ns) is seen at 5 words. Its lane error untrains the receiver before the
  first flit that the refused word breaks reaches the CRC check, so the link
  fault is set and no CRC error is counted.
* A lane whose phase creeps early makes the write side see 8 while the read
  side still sees 4. The word is refused with no lane error, the buffer
  settles at 4 words, and only the CRC check finds the slip. Four failed flits
  in a row untrain the receiver, and the failed data flits set the fault
  (section 8.3).

The four lanes then enter the deskew buffer in ``core_clk``, which aligns them
on training index 0. Each lane's deskew buffer holds ``DESKEW_DEPTH + 2``
words, because the crossing and the phase between lanes can add two words of
offset to the wire skew. The tolerated lane-to-lane skew is
``DESKEW_DEPTH - 1`` words at 1 ns a word, which is 5 words (5 ns) at depth 6.
A mark that is not found within the tolerance is a training failure.

Each partition has exactly ten Gray pointer buses: two for each lane and two in
the transmit FIFO.

5.2 Reassembly and receive FIFOs
--------------------------------

After deskew, the four words of a flit are reassembled and its CRC is checked.
A flit whose word 0 on lane 0 is a training mark is not checked or counted, and
it neither adds to nor ends a run of CRC errors (section 6). A flit that fails
the CRC is dropped and counted, and section 8.3 gives the errors that set the
link's fault bit. From a flit that passes, the link credit totals and any
window credit total go to the selector on the ``sel_`` outputs, and the
receiver-trained bit goes to the partition's own transmitter. Credit-only and
training flits end here. A data flit enters the receive FIFO of its egress port
(domain bit 2), and only then is an ``rsq_request`` pulse sent for it. A
request is never sent for a flit that failed its CRC, so the top's waiting
count never needs a cancel.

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
one partition with a waiting flit, in round-robin order after the partition it
granted last. The two egress ports never grant the same partition. When both
would grant one partition first, the port that lost the previous contest for
that partition wins, and the other port grants the last waiting partition in
its own order, or none. A partition granted in one cycle gets no grant in the
next. The granted partition pops the flit and sends it as two halves in
consecutive cycles.

The first half is held for one cycle with its SRAM address already decoded,
so that the window and duplicate check starts from registers. In the next
cycle, as the second half arrives, the check is made on the first half, whose
header holds the sequence number, and both halves are written together, the
first into SRAMs 0 and 1 and the second into SRAMs 2 and 3. The presence bit
is set in the same cycle. Each egress port can therefore take one flit per
cycle. A flit whose sequence number is outside the window (32 from the head)
or already present writes no SRAM, is dropped and is counted as a protocol
error.

5.4 Release loop and egress
---------------------------

The release loop takes one cycle. It looks up the presence bit at each of the
four domains' heads, picks one present head round-robin, clears its presence
bit, advances the head and reads all four SRAMs at that address. The read data
lands in the macros' read registers in the next cycle. The egress buffer behind
them is a ring of two entries. A word moves from the read registers into the
entry under the write pointer when a ring slot is free at the start of the
cycle, so every entry is written under registered conditions only.
``out_valid`` is a register, and ``out_flit`` is selected from the two entries
by the registered read pointer. ``out_ready`` moves only the read pointer and
the ring count. The macros' read registers serve as a third stage. A read is
issued unless the read registers hold data that has not yet moved into the
ring and both ring entries are full. ``out_ready`` therefore stays out of the
release loop and off every 256-bit load enable, one flit per cycle leaves each
egress port, and ``out_ready`` low loses no data. Every release adds one to its
domain's window credit total, which the selector carries back to the far die.

This rule assumes that the macro holds its read data while ``read_enable`` is
low. The project's model of the macro does, and the macro's own behaviour has
not been checked against it.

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
* word 0 of a flit carries an index mark on lane 0 and another word on
  some other lane.

The third case recovers a receiver that kept an old flit boundary after the
far transmitter was reset. A training or idle transmitter drives the same word
0 on every lane, so the fourth case comes from a line error or a slipped lane,
and data flits sent before the far die reads the untrained bit are lost. Every
case but the third is therefore a link fault, and the third is one unless the
errors read as training (section 8.3). A search for marks during normal traffic is not
used, because payload on any lane can equal a mark.

7 Round trips and latency
=========================

The stages below are taken from the RTL at ``DESKEW_DEPTH`` 6, where the
largest skew is 5 words, and include a PHY and die-to-die latency of 4 cycles
in each direction. They count core cycles. Where a stage waits for a flit
boundary, a clock phase or another requester, its range is given, and the
running total uses the largest value. Besides the wait for a grant, three
stages of the partition set most of the spread:

* The framer starts a flit only at its own flit boundary, 0 to 3 cycles away.
* The framer writes whenever the transmit FIFO has room, and its write side
  sees the read pointer 2 to 3 cycles late, so 5 to 6 words stand in the FIFO.
  A word reaches ``tx_data`` 5 to 7 cycles after its write, phase included.
* A received word leaves deskew 7 to 10 cycles after the ``rx_clk`` edge that
  launches it on the latest lane, as listed in the following table.

================================================= ======
Receive stage                                     Cycles
================================================= ======
lane register                                     1
write into the elastic buffer                     1
pointer synchronizer, and up to one cycle of      2-3
phase
wait behind the read side's start fill of 3 words 2
wait for up to 2 spare words in deskew            0-2
out of deskew                                     1
total                                             7-10
================================================= ======

The spare-word wait covers a lane that launched earlier but crossed later, so
the range is an upper bound for the lane that sets the flit's timing.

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
B     lane-to-lane skew, latest lane                                5      29
B     word 3 through the receive stages, last word leaves deskew    7-10   39
B     CRC checked, flit in receive FIFO P, request at north edge    1      40
B     request counted, grant registered, grant at north edge        3      43
B     wait for a grant behind other partitions                      0-8    51
B     grant taken, flit popped, link credit total P incremented     1      52
B     wait for the framer's next flit boundary                      0-3    55
B     word 0 built with the new total                               1      56
B     word 0 written, through the transmit FIFO onto ``tx_data``    6-8    64
B     word 3 on ``tx_data``                                         3      67
PHY   PHY and die-to-die                                            4      71
A     skew and the receive stages                                   12-15  86
A     CRC checked, totals in the partition's output register        1      87
A     totals registered in the selector                             1      88
A     returned credits counted                                      1      89
A     credit count and link eligibility updated                     1      90
A     next pick that can use the credit                             1      91
===== ============================================================= ====== =====

The credit is taken by the pick registered at the end of cycle 1 and can be
used again by the pick registered at the end of cycle 91. The round trip is
therefore 66 to 90 cycles at depth 6, 78 in the middle of its range. At depth
12 each skew stage grows by 6 cycles, which gives 78 to 102 cycles. The grant
wait of up to 8 cycles allows for seven other partitions ahead in the
round-robin and one cycle lost to the other egress port.

An egress port takes one flit per cycle from eight links, so each link and
egress port pair carries one flit in 8 cycles at the sustained rate. At depth 6
the longest round trip needs 90 / 8 = 11.25 credits. ``LINK_CREDITS`` is 12,
which covers 96 cycles, 6 cycles more than the longest round trip. At depth 12
the middle of the range needs 90 / 8 = 11.25 credits, and only when every wait
is at its largest at once does the round trip exceed the cover, by 6 cycles,
which costs at most 6% of that pair's rate while it lasts. The 4-bit totals
hold up to 15 credits.

With the 8 credits first planned, the credits cover only 64 cycles, less than
the shortest round trip. Each egress port then carries at most 64 / 78 = 0.82
flits per cycle at depth 6 and 64 / 90 = 0.71 at depth 12, in the middle of
the range, which is 1,641 and 1,422 flits per 1,000 cycles for both ports
together, against the required 1,995. Even the shortest round trip (66 cycles)
allows only 1,939.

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
flit stamped, last word leaves deskew at the far die (7.1)      39     39
wait for a grant                                                0-8    47
request to release, uncontended (7.5, cycles 1 to 9)            9      56
release pulse registered in the resequencer and the selector    2      58
released total counted and marked pending                       1      59
wait for a header that carries the domain's group               0-4    63
carrying flit, pick to last word leaving deskew at the near die 38     101
CRC checked, total in the partition's output register           1      102
total registered in the selector                                1      103
total checked against the stored one, newest chosen             2      105
stored total and outstanding count updated                      2      107
next pick that can use the credit                               1      108
=============================================================== ====== =====

The round trip is 79 to 107 cycles at depth 6 and 91 to 119 at depth 12. Each
header carries one domain's total, and two headers per cycle serve the two
groups of four domains, so a changed total waits at most 4 cycles for its
header. At the sustained rate each ingress port spreads its flit per cycle
over its four domains, so a domain sends one flit in four cycles and needs at
most 107 / 4 = 27 credits at depth 6 and 30 at depth 12. The window of 32
covers 128 cycles, a margin of 21 cycles at depth 6 and 9 at depth 12. A single
domain that takes a whole ingress port is held by its window to about 32 / 93,
or 0.34 flits per cycle, in the middle of the range at depth 6.

7.4 Age of a window total
-------------------------

A total that a later total has passed by 32 releases or more reads as 32 or
more ahead. The rule of section 3.2 still accepts it when the outstanding
count is high enough, which is 32 for a total exactly 32 behind. The rule
therefore holds only if no total is passed by 32 releases of its domain before
it arrives. A domain releases at most one flit per cycle, and a header carries
the total of the cycle in which it is built, so two headers whose totals differ
by 32 are built at least 32 cycles apart. The older one is misread only if its
crossing takes at least 32 cycles longer than the newer one's. The spread of
the crossing time between two headers on different links is derived in the
following table.

============================================ ======= ========
Stage                                        Depth 6 Depth 12
============================================ ======= ========
flits ahead in staging, up to 3              12      12
framer's flit boundary                       3       3
transmit FIFO                                2       2
lane-to-lane skew of the latest lane         5       11
receive stages (7 to 10)                     3       3
total                                        25      31
============================================ ======= ========

The spread leaves 7 cycles of margin at depth 6 and 1 cycle at depth 12. The
table counts a flit in staging only while its link is sending. Training keeps
staged flits for at least 64 flits (256 cycles), far beyond the bound, so a
flit that waited in staging in any cycle in which its link was not sending
leaves with window-valid 0 and carries no total. The total it would have
carried is sent again by the refresh of section 3.2. The PHY and die-to-die
latency is taken as equal on every link, and any difference
between links, or any stage later added to this path that varies by link, uses
up part of that margin. The model counterexample M3 shows the misread when the
bound is broken, and testbench run max_skew checks that totals overtaken on an
idle link are ignored.

The selector holds a domain when exactly 32 flits are outstanding. Because no
total is misread, the count never passes 32, and the test is the same as a
test for 32 or more.

7.5 Uncontended latency
-----------------------

An in-order flit that meets no other traffic has ``out_valid`` high in cycle 11
after its last word leaves deskew at the latest, against the limit of 12. The
stages are fixed in the following table.

======= ========================================================================
Cycle   Stage complete at the end of the cycle
======= ========================================================================
0       last word leaves deskew into reassembly
1       CRC checked, flit written into its receive FIFO, request pulse
        registered at the north edge
2       request registered at the central logic
3       waiting count incremented, grant registered at the central logic
4       grant registered at the partition's north edge
5       flit popped, first half registered at the north edge
6       first half registered at the central logic
7       first half held with its SRAM address decoded, second half
        registered at the central logic
8       window and duplicate check, all four SRAMs written, presence set
9       release, read of all four SRAMs into the macros' read registers
10      read data written into an egress buffer entry
11      ``out_valid`` high
======= ========================================================================

Every channel signal is registered at the partition's north edge and again at
the central logic, so each direction costs two register stages. Because the
request is sent only after the CRC check, no request is ever withdrawn. Cycle 9
reads SRAMs 2 and 3 in the cycle after their write, which returns the new data.

The deskew output is not visible at the ports, so testbench run latency
measures from the ``rx_clk`` edge that launches the flit's last word on its
latest lane to the core edge that sets ``out_valid`` (the end of cycle 10
above). It subtracts the largest receive front end of 10 cycles (section 7)
and asserts that the result is 12 or less. Subtracting the smallest front end
of 7 cycles gives an upper bound, which is printed. In the sign-off run of
section 12.1 the run printed ``FIGURE deskew_to_egress_cycles 8`` and an upper
bound of 10, so the measured edge lies 8 to 10 cycles after the deskew exit,
against the design value of 10.

8 Resets and link faults
========================

8.1 Reset handshake at a crossing
---------------------------------

A clock other than ``core_clk`` can be stopped while its domain is in reset, so
every crossing has a reset handshake (``ilb_crossing_reset``). Both sides of a
lane or transmit crossing take the AND of the crossing's own reset port and
``core_rst_n``. The far side is released by a synchronizer on its own clock.
On the core side a request flop clears as the reset falls, so that a pulse
between two ``core_clk`` edges is not missed, and a two-flop synchronizer on
``core_clk`` behind it asserts and releases the core side. The core side is
then held further until it has seen the far side released, through a second
synchronizer on ``core_clk``. A core side therefore never reads a stale
pointer from a stopped clock.

The far side must not leave reset before the core side's cleared pointers have
reached it, or its first reads would use the core side's old pointers. The
core side clears on edge 3 of the table below, and its pointers reach the far
side two far-side edges later, which is at most 7 ns after the fall. The far
side's synchronizer therefore releases only after ten of its own edges in
reset (``SETTLE_EDGES``), which is at least 9 ns because no far-side clock runs
faster than ``core_clk`` (section 2.1). The register port's ``reg_clk`` side
counts two edges, which is 10 ns. A reset longer than that is released two
edges after its port rises, and no reset port has a shortest low time beyond
that of the flip-flops' clear pins.

The settle count has no reset of its own. A far-side clock that first runs
after the ports have risen, as at power-up with a late lane or transmit clock,
finds the count in its power-up state. The count reads settled only when
every stage is full, which stays so in reset from any start, so the far side
is released on one of its first eleven edges and stays released. The core side has been in reset all the while, so
its pointers are cleared, and the far side's two edges in reset flush its
synchronizers before the first read.

The far side enters reset as the reset port falls, without waiting for a clock
edge, because its reset synchronizer clears asynchronously (section 2.2). The
core side enters reset only on a ``core_clk`` edge, so every register behind it
sees the assertion in the same cycle, while the rest of the core domain runs
on. Counting the first ``core_clk`` edge after ``tx_rst_n`` or ``core_rst_n``
falls as edge 1, the transmit path stops as shown in the following table. A
fall within a flop's setup or hold window of edge 1 can be taken one edge
later. Edges 4 to 6 follow the selector's stages of section 7.2.

==== ========================================================================
Edge Effect
==== ========================================================================
1    The synchronizer's first stage takes the cleared request flop.
2    The core side of the transmit crossing is in reset. In the cycle that
     follows, the framer takes no flit from staging and ``sending`` is low,
     and a fault cause of the reset (section 8.3) is held for the whole
     cycle.
3    The framer and the write side of the transmit FIFO are cleared, and
     ``sel_ready`` is low at the partition's pins.
4    ``sel_ready`` is low in the selector's register.
5    Link eligibility is updated. The pick registered at this edge is the
     last that can use the link.
6    The first pick without the link.
==== ========================================================================

A core reset also clears the partition's core domain as it falls, and that
domain's reset synchronizer holds the release through edge 4, two plain stages
behind the usual two. A fault cause that a crossing's reset raises in the
cycles after edges 2 and 3 is therefore never latched, and ``csr_fault`` reads
0 after a core reset of any width. The top's register port crossing raises
no fault, so the top's core domain keeps the two-edge release.

A flit whose fourth word the framer has not read before the cycle that follows
edge 2 is therefore kept in staging and sent after training (section 8.2),
with window-valid 0 (section 4.2). Transmit resets that fall in one core cycle
stop their links in the same pick, unless one of them is taken an edge later.

8.2 Reset of one domain alone
-----------------------------

No port accepts a transfer while the logic behind it is in reset. The effect of
each reset when it is asserted alone is given in the following table.

================= ================================================================
Reset             Effect
================= ================================================================
``core_rst_n``    Bridge reset. Every queue, window, counter, credit and register
                  clears, every crossing resets with it, and the links retrain
                  after release. The partitions' core logic leaves reset four
                  edges after the port rises and sets no fault on the way. ``in0_ready`` and ``in1_ready`` stay low until at
                  least one enabled link is trained. The far die must be reset
                  too, because sequence numbers and windows restart at zero.
``reg_rst_n``     The register port's handshake in ``reg_clk`` clears, and the
                  registers keep their values. ``reg_ack`` stays low during the
                  reset.
``tx_rst_n_L``    Link L's transmit FIFO and serializer clear. Flits in the
                  transmit FIFO are lost, which is a link fault if any was a data
                  flit. Flits in staging are kept and are sent after training,
                  with window-valid 0. The transmitter trains again, and
                  ``sel_ready`` is low until it has finished. A pulse of any
                  width clears both sides of the crossing, and no word written
                  before it is sent after it (section 8.1).
``rx_rst_n_K``    Lane K's elastic buffer clears and link K/4's receiver loses
                  training. The flit in progress and every flit that arrives
                  before the receiver is trained again are dropped, and the
                  loss of training sets the link's fault bit. Flits already in
                  the receive FIFOs are kept. The untrained receiver makes both
                  ends retrain, as section 6 describes.
================= ================================================================

The outcome at each port in the first cycle after each reset ends is given in
*Kerikeri-ILB Ports and Registers*, section 6.

8.3 Link faults
---------------

The bridge has no link-level retry. A flit lost on a link, through a lane or
transmit reset or a CRC error, leaves a gap in its domain's sequence. The
gapped domain stops at the resequencer, its window fills, and the ingress port
whose head flit belongs to that domain then stops too.

The partition sets its fault bit (``csr_fault``) on every event that can cost
a data flit or a window total, as listed below. The bit stays set until a core
reset, and ``LINK_FAULT`` is set from it in every cycle, so a write of 1 to
``LINK_FAULT`` cannot clear the bit before a core reset.

* a flit fails its CRC while its header reads data,
* a flit fails its CRC while its header reads credit-only or reserved with
  window-valid set,
* a data flit finds its receive FIFO full,
* a lane reset, a lane error or an index mark on lane 0 with other words on
  the other lanes (section 6) untrains a trained receiver,
* four CRC errors in a row make the receiver retrain, and the second, third
  or fourth of them reads a type other than training,
* a flit finds the staging queue full,
* the serializer runs out of words inside a flit,
* a transmit reset loses a data flit in the transmit FIFO or in the framer.
  The read side clears its pointer on its first edge after the fall, which
  can come before edge 1 of section 8.1, so the write side counts unread
  words in reset against the read pointer that it saw two cycles before its
  own reset. That pointer is 1 to 3 cycles old at the fall, so a data flit
  whose last word was read in those cycles also sets the fault.

A CRC error on a flit whose header reads training, or reads credit-only with
window-valid clear, sets no fault by itself. Such a flit is either a training
flit or the partition's own credit-only flit, whose link totals every later
header repeats. A run of four CRC errors is different, because the receiver
retrains and the flits that arrive before the far die reads its trained bit 0
are never framed. Realignment after a transmit reset on a link without data
still sets no fault. The reset cuts at most one flit, which is the first error
of the run, and the transmitter then sends idle lanes and at least 64 training
flits, so while the far receiver is still on the old flit boundary every frame
that it checks reads as type training (section 3.3).

A domain whose head has been missing for 1024 cycles while a later flit is
present is flagged as stalled. Recovery is ``core_rst_n`` on both dies. A data
flit lost on a link takes its link credit for that link and egress port with
it until the core reset, because the flit never enters a receive FIFO and the
link credit total counts only popped flits. A lost or corrupted header costs no
credit, because credits travel as running totals (section 3.2).

The fault rule reads the class of a flit from a header that has failed its
CRC. A bit error in the type field or in window-valid can therefore make a
flit that carried data or a total read as one that costs nothing, and no fault
is set. A lost data flit is still flagged in ``DOMAIN_STALL`` once a later
flit of its domain waits for 1024 cycles. A window total lost in this way, or
in a transmit reset, costs nothing for good, because the refresh of section
3.2 sends every total again within 1,024 cycles, with or without traffic.

A replay buffer would avoid the stop, but it would add about a quarter to the
partition, and link-level retry is not required of the bridge.

9 Floorplan
===========

9.1 Partition
-------------

The partition is a 2:1 rectangle. Lanes sit on the outer (south) long edge in
lane order, each lane's 34 pins in one group centred in its quarter of the
edge, west to east ``rx_clk``, ``rx_rst_n``, ``rx_data`` bits 0 to 15 and
``tx_data`` bits 0 to 15, on every second M5 track. The link's ``tx_clk`` and
``tx_rst_n`` sit at the middle of the edge, between lanes 1 and 2. The PHY row
matches this order. The core-side
ports sit on the inner (north) edge, with ``sel_`` to the west, ``rsq_`` to the
east, and ``core_clk``, ``core_rst_n``, ``csr_`` and scan between them. Each
lane's elastic buffer and serializer lie in a column above its pins. Deskew,
reassembly and CRC lie in the middle band, and staging and the receive FIFOs in
the north band. The source register and first synchronizer stage of each Gray
bus are placed together in a small region, and the bus is routed on M2 to M4.

Utilization counts the partition's cells over its core area and starts at 54%.
The outline follows from the cell area as shown below. The cell area is that
of run P1 at ``DESKEW_DEPTH`` 8, and the outline in run P1 was 141.4 by 72.7
um. Depth 6 has not been placed yet, and its smaller deskew buffers leave the
outline slightly large.

============================== ================ ================================
Quantity                       Value            Source
============================== ================ ================================
cell area, flops in scan form  5,108 um2        run P1 (4,386 um2 before the
                                                scan flops)
core area                      9,460 um2        cell area / 0.54
core outline (2:1)             137.5 x 68.8 um  width = sqrt(2 x core area)
block outline                  141.8 x 73.1 um  core and a 2.16 um margin
block area                     10,370 um2
============================== ================ ================================

Every third M6 track over the partition carries no partition metal. The
partition's flow puts routing blockages on those tracks, and its LEF shows them
as obstructions so that the top keeps off them as well. Power reaches the
partition as M6 straps between the reserved tracks.

9.2 Top
-------

The top is a row of the eight partitions along the south edge, partition 0 at
the west, with channels of about 9 um between them (at most 12 um). The
channels are placement blockages, because rows that narrow get no well taps. A
strip lies north of the row. Its central span holds the selector, the
resequencers and the registers under the fabric ports, which sit on the north
edge near the centre.

Utilization counts the top's own cells, the SRAMs and the partitions over the
core area and starts at 52%. The outline is derived in the following table
from the partition outline and the top's cell count of runs P1 and T1. The
floorplan of run T1 came out at 1,211 by 164 um, with a strip 74 um deep and
channels of 9.07 um.

============================== ================ ================================
Quantity                       Value            Source
============================== ================ ================================
partitions                     82,240 um2       8 x 141.4 x 72.7 um (run P1)
SRAMs                          2,250 um2        8 x 8.36 x 33.6 um
own cells                      6,990 um2        32,497 cells (run T1) at the
                                                partition's mean cell area
                                                of 0.215 um2
total                          91,480 um2
core area                      175,920 um2      total / 0.52
row width                      1,195 um         8 x 141.4 + 7 x 9.07 um
core depth                     147.3 um         core area / row width
strip depth                    74.6 um          core depth less the partition
============================== ================ ================================

The width is set by the partition row, and the depth by the 52% start. The
own-cell area is derived, not measured, and the strip depth is more than its
wiring needs (section 9.3).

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
signals offered in the 74 um strip      1,620
depth needed with 256-bit channels      76 um
======================================= ===============

These figures differ slightly from the first estimate of about 290 signals per
partition, 870 in the cut and 40 um of depth, because the recount includes the
``csr_`` status, the reset and the scan chain. The conclusion is unchanged. A
cut with no macro in it offers 1,313 signals in 60 um and 1,620 in the 74 um
strip of run T1, against 897. The channels are 128 bits wide, because full 256-bit
channels (about 1,667 signals) would need 76 um, more than the strip.

9.4 SRAM groups
---------------

The SRAMs are 8.36 by 33.6 um, with every pin on one long edge on M4 and M1 to
M4 blocked over them. Two stacked (67.2 um) would take nearly all of the 70.7
um strip and leave no cut past them for wiring, so each egress port's group
of four stands in a row against the north edge of the core, with a
pin-escape gap of about 12 um on the pin side of each macro.

The groups stand 250 um out from the die's centre on either side, over the
boundary of partitions 1 and 2 (x = 274 to 356 um) and of partitions 5 and 6
(x = 856 to 938 um), with their pins facing the centre: the west group is
mirrored (MY) and the east group stands in R0. In the centre of the strip,
where every partition's channels meet the resequencers, about 2,000 nets
cross each vertical cut (run T14's placement, counted from the nets' pin
spans), and with the groups there (runs T1 to T16) only the 35 um under
them was left for those nets on M2 and M4; global routing detoured the
longest of them up to five times their length (run T14 record). At the new
places, the channels of two partitions pass under each group, about 610
nets against 35 um of M2 and M4 and the 33.6 um of M6 over the macros, and
the central span keeps the whole depth of the strip. Each resequencer's
memory nets (about 570 a group) run from its group to the central logic in
the upper half of the strip, which the channels leave nearly empty.

Because each partition's channels are registered at its north edge and again
at the central logic, each wire segment has a full cycle.

10 Clocks and timing budgets
============================

10.1 Clock trees
----------------

The ``core_clk`` port is at the centre of the north edge. Behind the scan
clock mux the clock enters a spine, an H-tree of three levels of BUFx12f just
north of the partition row. No spine net spans more than 160 um of the
strip: each of the root's two 300 um branches carries one BUFx12f repeater
midway, because unrepeated they took 102 ps at FF at the clock stage, 183 ps
on the global routes and 225 ps routed (run T29), which undid the balance
below. Each branch starts at a head buffer beside the root, so that the
root's own net stays a few micrometres long and carries only the two heads
and the central region's chain: when the root drove both repeaters and that
chain, the net ran 150 um each way and 32 um north, its routes climbed
toward the north edge, and it took 177 ps at FF routed (run T32). Each of
the four last buffers drives the buffers of two partition ``core_clk`` pins,
one BUFx12f just above each pin, and the root of one register region, which
holds the top's registers nearest that buffer, so that each local tree is
short and starts where its two partitions' clock starts. The pin buffers
keep every spine net free of clock sinks, which the global router needs
before it holds a clock net to the clock layers (M5 to M7): with the pins on
them, the four last nets, 150 um each, were routed on M2 (run T32). Each
partition's ``scan_clk`` pin, 1.25 um west of its ``core_clk`` pin, is
driven by its own AND gate with ``scan_mode`` beside the pins, clocked from
the same pin buffer. Synthesis
folds the RTL's gate into the muxes' shared ``scan_mode`` and ``scan_clk``
term, so the clock stage places the copies and takes the pins off that net. The
spine's nets keep double width and spacing through global routing and are
never buffered or resized by repair. The detailed router routes them, and the
tree builder's root nets, at the default rule, because with the rules kept
its first pass left 18,507 violations (run T23), and with them cleared it
finished clean (run T25), for 50 to 70 ps more insertion. Kept on the
spine's nets alone (run T36), the double width took hold at FF from -137.7
to -88.0 ps, but its bends and vias broke the kit's rectangle-only rule 180
times on M4 and M5. The SRAM clock
pins of each macro are driven by a clock buffer of its own beside its pins,
fed from the register tree two nets above the leaf of the nearest flop of
its resequencer, because each clock pin loads 25 fF and the macro's inputs
need about 50 ps of hold: the macro is clocked about one buffer earlier than
the flops around it. Hung directly on the tree, a group's eight clock pins
loaded one net of it with 245 fF and reached 1.56 ns of slew (run T18).

A partition pin is reached early by the partition's own insertion delay, as
its timing view gives it (the mean of its early and late paths). Delay buffers
in front of each region root bring the mean arrival at its registers to the
mean arrival at its two partitions' registers, so that skew across the
hierarchy stays within 100 ps. The clock stage sets them on placement
estimates. The routing stage measures every region again on the global
routes at SS, just before its repair, and adds BUFx4 delay buffers in
front of each region root until its registers meet the latest region or
partition mean (delay can only be added), since the spine's wires come out
slower than their placement estimate while the region chains are cell
delay (run T33). The buffers stand at the region root, on nets of the
default rule, and their number per region is printed in the routing log.
The clock cells that stood before that balance are held in place while the
repairs' cells are legalized, because a clock net with a moved pin is
routed again in the incremental pass: in run T34 a 0.27 um shift of one
buffer sent a region's first tree net back through the router, and its new
route took 176 ps at FF to one sink. Each func repair round on the routed
database balances the regions once more, on the routed parasitics.
Insertion is to stay within 600 ps at every register.

The insertion budget at SS, with the sign-off derates, is given below against
the chain to ``u_link_4`` measured on the routed run T10 (the east half,
which its spine detour did not touch). The T10 segments include the repair
buffers then on the spine. The budget's wire figures are estimates for single
double-width wires, which run T12 measures.

======================================== ============= ==========
Segment                                  Run T10       Budget
======================================== ============= ==========
``core_clk`` port to the mux output      71 ps         35 ps
mux to the spine root                    17 ps         20 ps
spine root buffer                        44 ps         45 ps
root to first level, about 300 um        180 ps        70 ps
first-level buffer                       40 ps         40 ps
first to second level, about 150 um      61 ps         25 ps
second-level buffer and leaf wire        68 ps         55 ps
partition pin to its registers           280 to 345 ps 280 ps
**total to the latest register**         **825 ps**    **570 ps**
======================================== ============= ==========

The budget leaves 30 ps of margin under 600 ps only with three changes. The
spine's long nets must not be split by repair (run T10 split them with four
repair buffers, which cost about 110 ps on the east half and, through a
detour, 380 ps on the west half). The root's repeaters are part of the
spine itself: placed on the spine row at each branch's midpoint and never
resized or moved by repair. On run T30's global routes at SS the root net
took 102 ps to each repeater and the repeater's net 17 ps to the first
level, so the root net, which also carried the central region's chain and
whose guides climbed toward the north edge, held most of that segment's
time. With the head buffers and the pin buffers (run T34's saved global-route
stage, SS) the chain reads: port to the root's input 73 ps, root 38 ps,
head 30 ps, head to the repeater's output 54 ps, repeater to the first
level's output 62 to 64 ps, first to second level's output 64 to 73 ps,
second level to the pin buffer's output 35 to 55 ps; the routing log puts
the partition pins at 356.5 to 380.1 ps before the repair (T30: 412.3 to
435.0 ps). The mux must cost half of what
the AO21x2 costs, by a stronger cell, since the partitions now take their
``scan_clk`` from behind it (section 2.3). The partition's own tree must lose about 65 ps at its latest
register, with fewer and stronger levels. Run T12 makes the first change
only.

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

Every ``sel_``, ``rsq_`` and ``csr_`` wire has one register at the partition's
north edge and one at the central logic, so each wire has one cycle of
1,000 ps between them. The top takes 600 ps of that cycle, which covers the
clock-to-output of the central register and up to about 600 um of buffered
wire, and the partition takes the other 400 ps. The partition's SDC therefore
gives these ports 600 ps of maximum and 0 ps of minimum delay, against the
mean arrival of the partition's ``core_clk`` tree, as shown below.

====================================== ====== ======================================
Ports                                  Budget Constraint at the partition pins
====================================== ====== ======================================
inputs ``sel_valid``, ``sel_last``,    600 ps input delay ``-max 600``, ``-min 0``
``sel_data``, ``rsq_grant_*``                 on ``core_clk``
outputs ``sel_*``, ``rsq_*``,          600 ps output delay ``-max 600``, ``-min 0``
``csr_*``                                     on ``core_clk``
inside the partition                   400 ps pin to north-edge flop, or flop to
                                              pin, 30 ps of uncertainty included
====================================== ====== ======================================

10.4 Register port crossing
---------------------------

The register port crosses from ``reg_clk`` to ``core_clk`` and back, and every
crossing runs from a register to a register. The request and the done flag
each pass a two-flop synchronizer. The request fields are held by the
four-phase protocol and are copied into ``core_clk`` registers in the cycle
after the synchronized request rises. The access is issued from those copies
one cycle later. The read data crosses back from the register that drives
``access_rdata``, which holds its value from the done flag until the next
access. The constraints bound both directions to 1,000 ps without clock
latency, so that a field or the read data arrives within one ``core_clk``
cycle, long before the flag that qualifies it is seen on the other side. No
hold check applies, because the two clocks have no phase relation.

The read mux takes its inputs from all eight partitions across the die, and
the access address drives the selects of every group. In the RTL of runs T8 to
T13 the whole mux lay in one cycle behind the ``reg_clk`` address register,
under the 1,000 ps bound, and that path was among the worst of the top. It
read -543.2 ps in the routed run T10, and -1,816.3 ps and -1,085.2 ps at
global route in runs T12 and T13. The mux is therefore a ``core_clk`` pipeline
of two stages behind the access cycle. The first stage registers the field
that the address selects in each group (single words, link status, domain
state), or 0 outside the group. The second stage ORs the groups into
``access_rdata``, and the done flag rises with it. The counts that this gives
at the port are in *Kerikeri-ILB Ports and Registers*, section 3.2.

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

The top's grid is sized for the two drops that run T10 traced. The table
gives its straps above M6.

===== ========================= ======================== ===================
Layer Width and spacing         Pitch                    Placed
===== ========================= ======================== ===================
M7    0.544 um, 0.32 um pair    partition pitch / 12     a VDD and VSS pair
                                (12.528 um)              centred over every
                                                         partition
M8    2.0 um, 1.0 um pair       12.5 um                  over the whole die
M9    1.6 um, 1.6 um pair       25 um                    under the bumps
===== ========================= ======================== ===================

A partition's current enters at the centre of its 32 nm M6 supply pins, so
the M7 pair over that centre removes the pin run that carried 23.8 mV in
T10. M8 may be no wider than 2 um, so its straps are doubled in number
instead of widened (T10: 1.6 um at 25 um, 15.2 mV). Every bump, 16 um tall,
then covers at least one M8 strap of its own rail.

12 Verification plan
====================

12.1 Testbench
--------------

The top-level testbench is self-checking and written from this specification by
an engineer other than the RTL's author. It loops each link's transmit lanes
back to its receive lanes through a lane model with a base delay of 4 cycles
(the PHY latency of section 7), drifting phase on every ``rx_clk_K`` and a
random skew per lane of up to ``DESKEW_DEPTH - 1`` words at the built depth of
6. Every flit is checked for loss, order and payload, and a data flit that
leaves any link whole a second time fails the run. After every rise of a
transmit reset or ``core_rst_n``, a link may send only fill words and then at
least 64 training flits before any other flit. The partition is tested
where it stands, by this testbench. The twelve runs are listed below, and all
of them together must take less than 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - workload
     - Sustained traffic, ingress port 0 to domains 0 to 3 and port 1 to
       domains 4 to 7, each at one flit per cycle. Over an 8,192-cycle steady
       window it prints ``FIGURE ingress_flits_per_kcycle N`` and
       ``FIGURE egress_flits_per_kcycle N``, and fails below 1995.
   * - max_skew
     - On every link one lane at no skew and early phase and another at 5
       words and late phase. Lane 23 is reset before its link trains, so it
       joins training late. Link 0 has three lanes at 5 words and link 1 none.
       Link 0 is then enabled alone to fill its staging queue, and link 1
       joins, so that its window totals overtake older ones held on link 0
       (M3). No flit may be dropped as out of window.
       Last, lane 1 of link 0 moves early by two words at 0.2 ns per cycle
       in traffic. ``LINK_TRAINED`` bit 0 must fall and return,
       ``LINK_FAULT`` must read 01 and ``LINK_STATUS_0`` must count no CRC
       error (section 5.1), and recovery is by ``core_rst_n``.
   * - core_reset
     - ``core_rst_n`` in mid-traffic with a register read waiting in it, which
       returns the reset value. The links retrain, ``LINK_FAULT`` and
       ``DOMAIN_STALL`` read 0, and every enabled link carries data again.
       Then pulses of 1.0 and 1.75 ns on ``core_rst_n`` in traffic, after
       which every link must train before it sends anything else and the
       bridge must drain clean. Last, three pulses of 0.25 ns in traffic,
       falling 0.125, 0.375 and 0.625 ns after a ``core_clk`` edge, so that
       each falls and rises between two edges while every transmit FIFO
       holds data. After training, ``LINK_FAULT`` and the fault bit of every
       ``LINK_STATUS_L`` must read 0 (sections 8.1 and 8.3), and every link
       must carry data again.
   * - reg_reset
     - ``reg_rst_n`` during a read, and an access in the first ``reg_clk``
       cycle after it, which returns the register's value.
   * - tx_reset
     - A transmit reset of link 3 in mid-traffic with its clock stopped inside
       the reset. ``LINK_TRAINED`` drops and returns, the link fault and the
       stalled domains are checked, and recovery is by ``core_rst_n`` with a
       register read in the first cycle after it. Then, with link 3 enabled
       alone, a lone data flit meets a transmit reset that falls one core
       cycle later in each trial, from 8 cycles after its offer, every offer
       at the same ``tx_data`` word phase, until a trial sets the fault. In
       every trial the flit must be delivered, or lost with ``LINK_FAULT``
       set (sections 8.1 and 8.3). Link 0 then takes the same rule with
       ``tx_clk`` running: a lone flit meets a 20-cycle reset falling 0 to
       23 cycles after its offer, 0.25 ns before a ``tx_clk`` edge, and in
       traffic 16 such resets, each from a core reset and one cycle later, meet
       every FIFO pointer value. Last, pulses of 1.0, 1.5, 1.75 and 2.0 ns on
       ``tx_rst_n_0`` in traffic, under the rules for every run above.
   * - rx_reset
     - The run powers up with ``tx_clk_0`` to ``tx_clk_3`` and the lane clocks
       of links 4 to 6 stopped, while every reset port rises at its own
       random cycle within 300 cycles. For 3,000 cycles only link 7 may
       train, and links 4 to 6 must carry no data. After the clocks start,
       every link must send training, train and carry traffic, and the
       bridge must drain clean (*Kerikeri-ILB Integration Notes*, section
       3). The run starts from random flip-flop values with a fixed seed
       (``+verilator+rand+reset+2 +verilator+seed+4``), because a crossing's
       settle count has no reset, and only such a start can release a late
       side and then drop the release again. Then a reset of lane 21 (link
       5) in mid-traffic, asserted and released with its clock stopped. The
       checks are those of the reset in mid-traffic of tx_reset. Then lane 3
       (link 0) is reset in traffic with its clock running. ``LINK_STATUS_0``
       must show the receiver trained again, the fault set and no CRC error,
       and link 0 must send at least 64 training flits. A 1.75 ns pulse on
       lane 1 of link 0 follows, with the same checks.
   * - tx_reset_idle
     - A transmit reset of link 6 while it carries no data. After training,
       link 6 is enabled alone and must carry at least 200 data flits in 1,000
       cycles, and ``LINK_FAULT`` must read 0 after the realignment. Then
       links 0 to 6 take a transmit reset in one instant, twelve times, each
       one core cycle later against the offer of a lone flit. Each flit must
       go to link 0, picked before the links stopped, or to link 7, which is
       never reset, and the trials must pass from link 7 to link 0 in order.
       A flit on any other link shows that the link stopped in a later pick
       than link 0 (section 8.1). Links 0 and 7 themselves are not checked in
       this way. ``LINK_FAULT`` must read 0 at the end.
   * - crc_error
     - One bit flipped in a data flit. The link fault, the domain stall after
       1,024 cycles, ``LINK_STATUS``, ``DOMAIN_STATE``, and writes of 0 and 1
       to ``LINK_FAULT`` and of 1 to ``DOMAIN_STALL`` that meet held bits are
       checked, then recovery by ``core_rst_n``. A credit-only flit is then
       corrupted so that its type reads data. It sets the fault, but nothing
       is granted for it and nothing is lost (M4). Last, four credit-only
       flits with window-valid 0 and a bad CRC are put on link 5's lanes
       ahead of a data flit. The receiver retrains, the data behind them is
       lost, and ``LINK_FAULT`` must read bit 5 alone, with a stalled domain
       on each egress port that stopped (section 8.3). Then link 0, disabled
       so that it carries only its own credit-only flits, takes two runs of
       four CRC errors. In the first, errors 2 to 4 carry the training fill
       16'hA55A in word 0 of lanes 0 and 1, so their type reads training,
       and ``LINK_FAULT`` must stay 0. In the second, only error 4 reads
       training, and ``LINK_FAULT`` must read bit 0. After each run link 0
       must send at least 64 training flits and count 4 more CRC errors.
       Last, link 0's transmit clock runs at twice and then half the rate,
       as link 2's did. Flits break as its FIFO runs empty, but every flit
       on ``tx_data`` that starts after idle fill words must leave without
       a gap, because the serializer starts only with a whole flit in the
       FIFO (section 4.2). Last, lane 0 of a data flit's word 0 is replaced
       by an index mark at the receiver, on link 0 and on link 4 in traffic,
       and ``LINK_FAULT`` must name that link (section 6).
   * - backpressure
     - Both egress ports held until no flit is accepted and each port has a
       full window, then released, with at least 1,900 flits delivered in
       1,000 cycles (M1). Then egress port 1 held alone while ingress port 0
       keeps its rate, and both ``out_ready`` toggled every cycle in opposite
       phase with at least 950 flits delivered in 1,000 cycles (M7).
   * - single_link
     - Link 2 enabled alone at the full ingress rate. No other link carries
       data, no flit is lost, and each ingress port must take at least 40% of
       the flits sent while both ports offered. It prints the link's rate and
       each port's share. Then link 0 is enabled alone at the full rate, and
       in three trials the lane model clears the receiver-trained bit in a
       few headers, with a new CRC, so that link 0 trains with flits in
       staging. After the training flits, 1 to 4 data flits with
       window-valid 0 must come first, and every later data flit must have
       it set (sections 4.2 and 6).
   * - latency
     - The uncontended latency of one flit of each domain, asserted at 12
       cycles or less as section 7.5 describes. Then bursts of 24
       back-to-back flits of one domain into an idle egress port, each
       released as soon as its second half is written (M5), and back-to-back
       flits from each partition to egress port 0.
   * - registers
     - Every register, reads and writes of unmapped addresses, writes to
       read-only registers, write-1-to-clear, a link disabled in traffic,
       ``DOMAIN_STATE`` after traffic, a flit repeated on its link (dropped
       and counted), and a flit 32 ahead of a present head, which is dropped
       and counted while the head flit leaves intact (M6). Last, every
       functional clock is stopped low and ``tx_data`` must hold. Then
       ``scan_mode`` rises with ``scan_en`` at 0, and ``core_rst_n`` and
       ``reg_rst_n`` are asserted. A register read and write must complete on
       ``scan_clk`` alone, ``LINK_ENABLE`` must keep the value written before
       the phase, and ``tx_data`` of every link must change, only at rising
       edges of ``scan_clk``. The lane clock roots are not observed. This is
       the only run in which the partitions' ``scan_clk`` pins toggle, and it
       ends in ``scan_mode``.

A second testbench top joins two bridges link to link. Lane K of die A's
transmitter drives lane K of die B's receiver and back, each lane through the
lane model above, with random skew, drifting phase, and on every link and
direction one lane at no skew and early phase and another at 5 words and late
phase. The sign-off configuration holds the design once in its own bench, so
this top runs as a second bench, which the coverage and mutant checks run but
the bench check does not. Its three runs are described below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - two_die
     - Die B leaves core reset 670 ns after die A, and its transmit and lane
       resets end one by one after that. Until die B is out of reset, die A's
       ingress ports must stay not ready and no data flit may leave die A.
       Every link must then train at both ends. Traffic runs both ways at the
       full rate, for half of each burst with the egress ports stalling at
       random, and every flit is checked at the other die's egress against
       what the sending die's ingress accepted. Between bursts the transmit
       and lane resets of link 2 are asserted on both dies in one instant,
       with the link's clocks stopped inside the reset. Both receivers must
       read untrained during the reset, and the link must train again.
       ``LINK_FAULT`` must read bit 2 alone on both dies, because the lane
       resets met trained receivers (section 8.3), and no flit may be lost.
       The next burst must use link 2 in both directions. After each burst
       every domain's window credits must be back, and each die's heads must
       equal the other die's stamps.
   * - window_refresh
     - Die A sends nothing and has every link disabled while die B sends 40
       flits of one domain, so die B's window fills at 32 and the released
       total waits at die A. Enabling link 3 alone sends the total in a
       credit-only flit, and a transmit reset of link 3, 20 cycles long,
       falls 14 to 19 core edges after the ``reg_clk`` edge that samples the
       write, one edge later in each of six trials on a domain of its own.
       The other 8 flits must reach die A within 1,836 cycles of the reset,
       which covers training at both ends, the refresh interval of 1,024
       cycles (section 3.2) and a window round trip. At the end no protocol
       error may be counted and every domain must be settled.
   * - staged_total
     - Die A sends at the full rate, and die B sends domain 1 on ingress port
       0 and domain 5 on port 1, on every link but link 4. Die A's egress
       ports are held until both windows are full. Die B's transmitter of
       link 4 is then held in reset, so die A's receiver realigns and die
       A's transmitter trains with flits in staging, and the egress ports are
       released 5 cycles after the reset, so those flits are picked while
       both totals change in every cycle. After 30 more releases of each
       domain the egress ports stop again until die B has 32 outstanding.
       A total kept in staging would now read as 7 to 29 ahead (section
       7.4). After link 4 trains again, ``PROTOCOL_ERRORS`` must read 0, and
       at the end no flit may be lost, ``LINK_FAULT`` must read 0 on both
       dies and every domain must be settled.

The figures from the bench of the sign-off run of 07:14 UTC are given in the
following table. All twelve runs passed. The bench check of that run still
failed on one item, because a pending entry for run single_link no longer
fails and must be removed.

================================================ ===============
Figure                                           Value
================================================ ===============
``ingress_flits_per_kcycle`` (workload)          2000
``egress_flits_per_kcycle`` (workload)           1998
``single_link_flits_per_kcycle`` (single_link)   241
``single_link_port0_percent``, ``port1_percent`` 49, 50
``deskew_to_egress_cycles`` (latency)            8, upper bound 10
================================================ ===============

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
M2   totals of one domain on two links arrive out of    3.2, totals ahead by
     order                                              no more than the
                                                        flits outstanding
M3   a total passed by a whole window of releases is    7.4, age bound
     read as new
M4   a total lost with its credit-only flit holds its   8.3, fault on a CRC
     domain                                             error that carries a
                                                        window total
M5   presence set with the first half lets a release    5.3, presence set
     read the second half too early                     with both halves
M6   a flit 32 ahead, written before its check,         5.3, check before
     overwrites the present flit                        write
M7   a release stall that ignores the current pop       5.4, macro read
     overfills the egress buffer                        registers as a third
                                                        stage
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
* a scan shift simulation through every chain of each level's final
  database, the top's chains run on through the partition's netlist,
* a short four-state simulation in which no control output is unknown after
  reset, on the RTL and on each level's final netlist, the top's with the
  partition's netlist under every instance,
* a structural check (``make check-resets``) that the fan-in of every
  crossing's core-side reset, up to the nearest registers, holds no register
  with an asynchronous set or clear, no latch and no input port other than
  ``scan_mode`` and ``scan_en`` (section 8.1).

The testbench, mutants and coverage were last run on the current RTL, with
the mends of section 12.4, in the whole sign-off of each level (S33 and
S36). All 12 runs pass, and they took 35 s together on a loaded machine.
The results at both levels are given in the following table.

================ ============ ======== ===== ==============================
Level            Mutants, all Control  Lines Branches
================ ============ ======== ===== ==============================
``kerikeri_ilb`` 29 of 30     20 of 20 99.5% 99.2%
``ilb_link``     28 of 30     16 of 20 99.0% 98.9%
================ ============ ======== ===== ==============================

The partition's two surviving mutants in the full draw show no difference
at the ports that the specification defines. The staging queue's full
compare never acts, because the selector never sends into a full queue.
An inverted clock of lane 1 samples the same words half a cycle later. The
top's survivor sits in a lane buffer's copy of the kept read pointer, which
the lane's write side never reads. The implementation runs are recorded in runs/, and the
README lists the measured figures.

12.4 RTL freeze
---------------

The RTL of both levels is frozen at commit 19db615. An RTL change after it
needs a reason from a report, a review or a failing test, and is listed with
that reason in the commit that makes it. The changes made since are given
below.
The framer's staging pop is held off by the framer's reset, because run
tx_reset showed a transmit reset in the cycle of a flit's fourth word losing
the flit with ``LINK_FAULT`` clear (section 8.1). The register read path is a
``core_clk`` pipeline behind copies of the request fields (section 10.4),
because the run records of T8, T10 and T12 show the read mux behind the
``reg_clk`` address register among the worst setup paths of the top, at
-543.2 ps in the routed run T10. The change adds two ``core_clk`` cycles to an access,
and ``reg_ack`` still rises on the third ``reg_clk`` edge after the request is
sampled. The partitions' ``scan_clk`` pins are fed from the top's core clock
through a ``scan_mode`` gate (section 10.1), because sign-off found them far
earlier than the top's registers in ``shift``. Four mends follow failing tests
(section 12.1): a lost window total is sent again by the refresh (section
3.2), a flit kept in staging while its link is not sending leaves without its
total (sections 4.2 and 7.4), a run of four CRC errors that retrains the
receiver is a fault unless its later errors read training (section 8.3), and
the core side of every crossing takes its reset through a synchronizer
(section 8.1). Three more follow failing checks of runs tx_reset, core_reset
and crc_error: the write side of the transmit FIFO counts unread words in
reset against the read pointer seen two cycles earlier (section 8.3), the
core side's request flop clears asynchronously and the far side stays in
reset for ten of its own edges after the fall (section 8.1), and an index
mark on lane 0 that untrains the receiver is a link fault (section 6). Two
more follow failing checks of runs rx_reset and core_reset: the far
side's settle count reads settled only when full, so a lane or transmit clock
that starts after its reset has risen releases its side once, and the
partition's core domain is held in reset through edge 4 of a core reset
(section 8.1). The
layouts of runs P5 to T13 were built from the RTL before
the register read pipeline.
