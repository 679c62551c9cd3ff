============================
Kerikeri-ILB Protocol Models
============================

1 Models
========

The ordering protocol of the bridge is defined by a flit-level reference model
in Python and checked by two Murphi models before the RTL is written. The
message model covers the selector, the links and the resequencer as exchanged
messages, with window and link credits returned as running totals. The
pipeline model covers one resequencer cycle by cycle, with its SRAM words,
presence bits, heads and egress buffer. ``make model`` runs all three outside
CI and writes its logs to ``build/model/``.

The models and their checks are summarized in the following table. The Murphi
figures come from one ``make model`` run with Rumur 2025.02.02 on two threads.
The reference model's figures come from a later run of its test suite alone
(``python3 -m unittest discover -s model -p 'test_*.py'``), after the
selector rules of section 2 were brought in.

================ ======================== ============ ========== ========
Model            File                     Size         Result     Run time
================ ======================== ============ ========== ========
Reference model  ``model/ilb_model.py``   full size    52 tests   15 s
Message model    ``ilb_messages.m``       2 links,     2,277,504  75 s
                                          2 domains    states
Pipeline model   ``ilb_pipeline.m``       3 domains    284,160    44 s
                                                       states
================ ======================== ============ ========== ========

The Murphi models are in ``model/murphi/``, and both end with no error found.

Each Murphi model has switches near its top. A switch that is flipped brings
back one counterexample of section 6, and ``make model`` runs every such
variant and fails if its check no longer fires. Idle fields (empty channel
slots, released SRAM words, the domain of an empty ingress head) are undefined,
so states that differ only in stale data compare equal, and a read of stale
data is reported as an error.

2 Reference model
=================

The reference model works at flit level with the full sizes of the
specification. It contains the CRC-16, header packing, lane striping and the
training flit, the two ingress buffers with the order of acceptance, the
selector's link and window credit bookkeeping, the partition's staging queue,
header fill, CRC check and fault rule, the receive FIFOs and the resequencer.
The selector follows the specification in the following points:

* the least-loaded link, with ties to the lower link number,
* first choice to the ingress port that lost the last contest, and to the
  older of two heads in one domain,
* stamping in the order of acceptance across both ports, ingress port 0 first
  within a cycle, and a head held while the other buffer holds an earlier flit
  of its domain behind its head,
* the hold at 32 flits outstanding, and a window total accepted only when it is
  ahead by no more than the flits outstanding,
* the two header groups of window totals, and the credit-only flit on the
  lowest-numbered eligible link.

A CRC error sets the partition's fault only when the header reads data, or
reads credit-only or reserved with window-valid set. Every check raises an
error on a bad input, and a test shows each one firing.

The model leaves out cycle timing. Loads are taken from the current cycle
rather than the one before, and training, deskew, resets and the registers are
not modelled. The tests connect two dies over eight links with unequal delays
in each direction (12 to 33 cycles), so that window totals arrive out of order.

The CRC is checked against two forms written independently of the bit-serial
one, a byte table and a GF(2) state matrix. The known answers are listed below.

================================================ ==========
Input (bit 0 fed first)                          CRC
================================================ ==========
"123456789", each byte bit-reversed, 72 bits     0x29B1
240 zero bits                                    0x2A45
240 one bits                                     0x5FBD
bit 0 set, 239 zero bits                         0xE541
================================================ ==========

The first value is the published check value of the same register fed most
significant bit first, which the model matches when each byte is bit-reversed.

3 Message model
===============

The message model has two links, two domains on one egress port, a window of 2
and one link credit per link. Each of the two ingress heads carries a flit of
either domain. The selector stamps a head and sends it on any link with a
credit and room, which covers the least-loaded choice. A link is an ordered
channel in each direction. The forward channel ends in a receive FIFO of one
entry, and any link with a waiting flit can be granted, which covers the
round-robin arbiter. A grant
writes the flit into the window and returns the link credit as a running
total. A release in order adds to the domain's window total and marks it
pending, and the receiving die's selector sends a pending total in a
credit-only flit on any return channel with room. Egress back-pressure is a
release that has not fired yet.

The sizes below keep the ratios of the design, as shown in the following table.

==================== ======= ======= ====================================
Quantity             Design  Model   Kept
==================== ======= ======= ====================================
window               32      2       smallest at which totals reorder
sequence modulus     256     4       twice the window
window total modulus 64      4       twice the window
link credits         12      1
link total modulus   16      2       above the credit count
return channel       n/a     1 flit  per link, so totals reorder across
                                     links only
==================== ======= ======= ====================================

The model checks the following properties:

* every flit written into the window is inside it and not yet present,
* the receive FIFO never overflows, and the credits in use match the flits in
  flight,
* every flit stamped is in a channel, a FIFO or the window until released, and
  never more than the window,
* the selector never has more than the window outstanding,
* releases leave in sequence order,
* no state is stuck, and from every state each domain can send again and every
  stamped flit can be released.

The model leaves out data on the return direction, the stamping order of two
flits in one cycle (the reference model covers it), the group rotation of
totals, training and link faults. No flit is lost, because a CRC error that
can cost data or a window total is a link fault recovered by core reset. The
partition's own credit-only flits are modelled only when they carry a changed
link total, which is enough because a link sends headers back to back.

The model assumes that a window total in flight is passed by fewer than 2
releases of its domain, the scaled form of the bound in section 5.1. It
accepts a total that is 1 to 2 ahead, the scaled form of 1 to 32. The RTL
also rejects a total that is further ahead than the flits outstanding. That
rule only rejects stale totals, because a true total is never ahead of the
flits stamped, so the model's check of order and bounds covers it.

4 Pipeline model
================

The pipeline model is one resequencer, advanced one core cycle per rule. Each
cycle it takes a first half or none, and the egress port's ready. The tables
are the two SRAM banks (SRAMs 0 and 1 for the low half, 2 and 3 for the high
half) addressed by domain and sequence number modulo the window, the
second-half register, the presence bits, the heads, the round-robin pointer,
the SRAM read register and the two-entry egress buffer. A legal first half is
any sequence number inside the window that is not yet in flight, with window
credits returned in the cycle after the release, which is the tightest reuse
of a word. A first half outside the window stands for a fault.

The cycle follows the specification. The window and duplicate check is made on
the first half and gates its write into SRAMs 0 and 1. The second half is
written one cycle later into SRAMs 2 and 3, and the presence bit is set with
it. In the same cycle the release loop looks up the presence bit at each head,
picks a domain round-robin, clears its bit, advances its head and reads both
banks. The SRAM reads before it writes on a shared edge, and the read data
enters the egress buffer one cycle later. The only stall is the release stall
of section 5.3, and there is no bypass.

The model checks that a release never reads a word before its second half is
written, that both halves belong to the head's flit, that every presence bit
points at a written word inside the window, that flits leave each domain in
order, that the egress buffer never overflows, and that from every state the
pipeline can drain.

The model leaves out the arbiter, the partitions' channels, the protocol error
count and the stall status. It has three domains where the design has four,
because four took longer than five minutes. The round-robin pick over three
domains already has a domain that is skipped and one that waits behind it.

5 Decisions
===========

The writer of the models had to settle the points below, and the specification
must state each of them.

5.1 Age of a window total
-------------------------

A total is accepted when it is ahead of the stored one, modulo 64, by 1 to 32
and by no more than the flits outstanding. That rule can still read a total
that is 32 or more behind as ahead, so it holds only while no total is passed
by 32 releases of its domain before it arrives. Releasing 32
flits of one domain takes at least 32 cycles, so a total 32 releases newer is
written at least 32 cycles after the old one. The old one is misread only if
its header takes 32 cycles or more longer to cross than the newer one's.

The spread of header delay between two links follows from the stages of the
link credit round trip: the framer boundary (0 to 3), the transmit FIFO (5 to
7), lane skew (0 to 5 at depth 6), the receive stages (7 to 10) and up to three
flits ahead in staging (0 to 12). The specification derives it in section 7.4
as 25 cycles at depth 6, which leaves a margin of 7 cycles, and 31 cycles at
depth 12. Any stage later added to the return path uses up part of the
margin.

5.2 Lost totals
---------------

A total is sent again only when it changes, or in a data header by rotation. A
domain whose released totals are all lost with their credit-only flits
therefore stays held with no traffic to refresh it. The design settles this
with the fault rule. A CRC error on a flit whose header reads data, or reads
credit-only or reserved with window-valid set, is a link fault recovered by
core reset, so no refresh was added. A CRC error on a partition's own
credit-only flit (window-valid clear) or on a flit whose type reads training
loses no total and sets no fault. A bit error that corrupts the type or
window-valid field itself can still hide a lost total, which the
specification lists as an open hazard.

5.3 Release stall
-----------------

With two egress entries and the read data one cycle behind
the release, the loop can release every cycle only if it counts the current
cycle's pop. The model releases when the buffer's count, plus a read in
flight, less a pop in this cycle, is at most 1. This puts ``outP_ready`` into
the enable of the release loop. The alternative is a third egress entry,
releasing when count plus read in flight is at most 2. Without either, the
loop runs at two releases in three cycles when the buffer is busy. The RTL
takes the second way, with the macros' read registers as the third entry,
which assumes that the macro holds its read data while ``read_enable`` is low.

5.4 Hold compare
----------------

The reference model holds a domain while its outstanding count is 32 or
more. With the age bound above, the count never passes 32, and
the compare is the same as the specification's test for exactly 32.

6 Counterexamples
=================

Each counterexample found is listed below with the switch that brings it back
and the test that it became. Testbench runs are those of the specification's
verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 18 36

   * - ID
     - Counterexample
     - Switch
     - Test
   * - M1
     - Both ingress heads belong to a domain with a full window. Its
       released totals wait at the far selector, which has no stamped flit
       to carry them, and the model deadlocks.
     - ``SELECTOR_CREDIT_ONLY``
     - ``test_window_full_domains_resume`` and
       ``test_window_full_without_credit_only_flits_stops`` in
       ``model/``, testbench run backpressure
   * - M2
     - Total 1 travels on link 0 and total 2 on link 1. Total 2 arrives
       first and the selector sends 2 more flits. When total 1 arrives and
       is taken as the newest, the selector sees 3 outstanding against a
       window of 2.
     - ``ACCEPT_AHEAD_ONLY``
     - ``test_old_total_after_newer_is_ignored`` and
       ``test_full_rate_in_order`` (unequal link delays) in ``model/``,
       testbench run max_skew with unequal skew between links
   * - M3
     - Total 1 waits on link 0 while totals 2 and 3 pass on link 1. Total
       1 then reads as 2 ahead and is accepted, and the selector again
       exceeds the window.
     - ``TOTAL_DELAY_BOUNDED``
     - ``test_total_stale_by_a_whole_window_is_misread`` and
       ``test_total_ahead_of_the_stamps_is_ignored`` in ``model/``, and
       testbench run max_skew, in which link 0 holds totals in a full
       staging queue at 5 words of skew while link 1 overtakes them with
       no skew, and no flit may be dropped as out of window
   * - M4
     - A release's total is lost with its credit-only flit, and the domain
       stays held with nothing left to send. The design makes a CRC error
       on a flit that carries a window total a link fault.
     - ``RETURN_LOSS``
     - ``test_lost_totals_hold_the_domain_and_set_the_fault`` and
       ``test_fault_only_for_data_or_a_total`` in ``model/``, and testbench
       run crc_error, which corrupts a credit-only flit so that its type
       reads data. No testbench run corrupts a flit whose header still
       reads credit-only with window-valid set.
   * - M5
     - With the presence bit set by the first half, the release reads SRAMs
       2 and 3 in the cycle in which the second half is written and gets
       the word before it.
     - ``PRESENCE_WITH_SECOND_HALF``
     - testbench run latency, with back-to-back flits of one domain into an
       idle egress port and every payload checked
   * - M6
     - A flit 2 ahead of the head (32 in the design) shares the head's SRAM
       word. Written before its check, it overwrites the present flit's low
       half.
     - ``WRITE_AFTER_CHECK``
     - ``test_aliasing_flit_leaves_the_present_one_intact`` in ``model/``,
       and testbench run registers, which sends a flit 32 ahead of a
       present head and checks the drop, the protocol error count and the
       head's payload
   * - M7
     - A release stall that does not count the current pop lets a third
       read into the two-entry egress buffer.
     - ``STALL_SEES_EGRESS_POP``
     - testbench run backpressure, with both egress ports' ready toggled
       every cycle in opposite phase, and run workload for the rate
