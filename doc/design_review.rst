==========================
Kerikeri-ILB Design Review
==========================

1 Findings
==========

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it. A second review of the plan added five
cases. Each finding below was shown with a failing case, and each was fixed in
the specification before the RTL was written. The last column names the
testbench runs, model tests and sign-off runs of *Kerikeri-ILB Specification*,
section 12, as they stand. A run marked planned has not been run yet.

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both egress ports are held not ready until every domain has 32 flits
       outstanding. When ready returns, about 256 window credits wait at the
       selector, but credits rode only in stamped data flits, and every
       ingress head waits for a credit. The bridge deadlocks until reset.
     - High
     - The selector sends a credit-only flit on a free channel whenever a
       window total is pending and no stamped flit leaves. Credit-only flits
       need no link credit.
     - testbench run backpressure, the message model with only window-full
       domains holding data, and model counterexample M1
   * - R2
     - With one link enabled, both ingress ports offer it a flit every two
       cycles while it drains one in four. Its four-flit staging queue
       overflows by the tenth flit.
     - High
     - The selector counts 4 staging slots per link, returned on
       ``sel_slot_free`` as each flit leaves staging.
     - testbench run single_link, which also requires each ingress port to
       take at least 40% of the link's flits
   * - R3
     - A lane lagging by 7 words of wire skew plus most of a cycle of phase,
       with a late synchronizer, reaches the deskew 8 or 9 words late against
       a buffer for 7. Training fails or aligns one flit off.
     - High
     - Each lane's deskew buffer holds ``DESKEW_DEPTH + 2`` words. The
       tolerance stays at ``DESKEW_DEPTH - 1`` words of wire skew.
     - testbench run max_skew, with one lane at 5 words of skew and late
       phase against one at none and early phase on every link, and drifting
       phase on every lane
   * - R4
     - The latency count took the request and grant as one two-cycle round
       trip, but each direction crosses two register stages, which leaves no
       slack at 12 cycles. A level request also stayed visible for three
       cycles after its grant, so one flit could be granted twice.
     - High
     - Requests are pulses counted per partition and egress port, and a
       granted partition is not granted in the next cycle. By the stage
       table ``out_valid`` rises in cycle 11.
     - testbench run latency, which measured 8 to 10 cycles and includes
       back-to-back flits from one partition to one egress port
   * - R5
     - Training marked only word 0 of each flit, so the deskew knew lane
       offsets only modulo 4. A lane lagging by 5 words was taken as 1 word
       late, and every data flit then failed its CRC.
     - High
     - Training flits carry a 3-bit index in word 0 of every lane, a period
       of 32 words, and alignment is on index 0.
     - testbench runs max_skew (random skew per lane, a lane that joins
       during training) and rx_reset
   * - R6
     - A transmit reset at full rate loses the flits in that link's transmit
       FIFO. The gapped domain fills its window and stops the whole direction,
       and credits sent as increments in the lost headers are gone for good.
     - High
     - Credits travel as running totals. A lost flit is a link fault,
       latched with the stalled domains, and recovery is a core reset on
       both dies. No link-level retry, because it is not required and a
       replay buffer would add about a quarter to the partition.
     - testbench runs tx_reset, rx_reset and crc_error, each with recovery
       by core reset. Run tx_reset's sweep of a lone data flit found a
       transmit reset that lost the flit with ``LINK_FAULT`` clear when it
       fell in the cycle of the flit's fourth word; the framer's staging pop
       is held off by its reset since commit 0241515, and the run passes
   * - R7
     - A lane reset is asserted with the lane clock stopped and released
       before the clock returns. The core side leaves reset and reads stale
       pointers, and the write pointer then jumps across the crossing.
     - Medium
     - Every crossing has a reset handshake. The core side stays in reset
       until it has seen, through a synchronizer, the other side released.
     - testbench runs tx_reset and rx_reset, with the clock stopped during
       the reset, run tx_reset_idle, in which links 0 to 6 take one transmit
       reset in one instant and must stop in the same pick (the core side
       enters reset without a clock edge, *Kerikeri-ILB Specification*,
       section 8.1), and
       run two_die, with one link's lanes reset on both dies at once
   * - R8
     - A group of four SRAMs standing in a row along the strip leaves 1,215
       to 1,500 tracks of demand beside the macros against about 892 at 60%
       use.
     - High
     - Runs T1 to T16 kept both SRAM groups inside the central span, with
       a pin-escape gap and no channel past a macro; the channels then met
       the resequencers under the macros, and global routing detoured them
       (run T14). From run T20 on, each group stands 250 um out from the
       centre with its pins facing it, where two partitions' channels
       (about 610 nets) pass under it (*Kerikeri-ILB Specification*,
       section 9.4).
     - global route of the top with no overflow on M2 to M7 (runs T8 to
       T14 with the groups in the centre, T13 and T14 in about 50 minutes;
       runs T19 to T22 with the groups moved, in 2 to 4 minutes and with
       peaks of 0.74 on M4 and 0.77 on M6; run records T10 and T17)
   * - R9
     - Four SRAMs at 5 mW each are about 17 W/mm2 over the macros. Fed from
       point bumps 50 um apart, the drop is several percent against the top's
       1.4% share.
     - Medium
     - Two rows of extra bumps over each SRAM group, bumps given as pad
       footprints on the M9 straps, and a macro grid of M5, M6 and M7 over
       each SRAM up to the core's M8.
     - signoff ir on the partition in runs S1 and S9 (0.40%, 0.41%) and at
       the top in run S2 on T10 (6.24% on VDD, 5.76% on VSS) and S7 on T22
       (2.73%, 3.12%), and the summed drop per rail (ir_sum): open, the
       top's grid misses its share; the macro grid halves the drop at the
       SRAMs in the flow's own analysis of T22's placement (run record T23)
   * - R10
     - A partition timed against its own mean clock arrival folds its lane
       tree insertion into the hold arc of its timing view. At the top every
       ``rx_data`` input then misses hold by 110 to 320 ps.
     - High
     - Lane ports are timed against the clock pin at both levels. The lane
       trees aim at 150 ps, and hold delay sits next to the pins.
     - partition sign-off run S1, with pin timing on the lane ports, whose
       ``func`` hold passes at every corner, and flat timing hold at FF on
       every ``rx_data`` input (flat timing report on P5 and T10: all 512
       bits met, worst +13.1 ps)

The cases of the second review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - One die leaves reset first and trains its receiver on the other's
       training, then sends data to a receiver that has seen no training yet.
       The flit is dropped and its domain stops. If both receivers are
       untrained, each sends its retrain request in headers that the other
       cannot read, and the link stays down.
     - High
     - Training is a two-way handshake. Each end sends its receiver-trained
       bit in every header and training flit, and trains while either
       receiver is untrained. Flits are sent only when both are trained.
     - two-die run two_die, in which die B leaves reset 670 ns after die A,
       die A must send no data and accept no ingress flit until die B is out
       of reset, and link 2's transmit and lane resets are asserted on both
       dies at once between bursts, and testbench runs rx_reset, tx_reset and
       tx_reset_idle on links looped back to themselves
   * - C2
     - A credit-only flit whose type is corrupted to read as data is
       requested. The cancel after its CRC failure arrives with the grant, the
       waiting count goes to -1, the partition is granted with an empty FIFO,
       and the next good flit is never granted.
     - High
     - No cancel exists. A request is sent only after the flit has passed its
       CRC check and entered its receive FIFO, and ``out_valid`` still rises
       in cycle 11 against 12.
     - testbench run crc_error, which corrupts a credit-only flit so that its
       type reads data and checks that nothing is granted or lost, and run
       latency
   * - C3
     - Window totals of one domain sent on two links with different delays
       arrive out of order. The older total then adds 63 credits, or leaves 33
       outstanding, and the selector overruns the far window.
     - High
     - A received window total is accepted only if it is ahead of the stored
       total, modulo 64, by at least 1 and by no more than the flits
       outstanding. A total passed by 32 releases can still be misread, so
       the specification bounds the spread of header delay between links
       (age bound, section 7.4), with 7 cycles of margin at depth 6.
     - testbench run max_skew, in which totals held on a full staging queue
       are overtaken on an idle link, model counterexamples M2 and M3, and
       model test ``test_total_ahead_of_the_stamps_is_ignored``
   * - C4
     - After a transmit reset on a link with no data, the new flit boundary
       differs from the old one. The far receiver stays trained on the old
       boundary and sees only CRC errors, while the near selector uses the
       link again and loses data.
     - High
     - Four consecutive CRC errors clear the receiver's trained state and
       make both ends retrain. A transmit reset also clears the copy of the
       far trained bit, and training lasts at least 64 flits. Idle lanes and
       word 1 of a training flit's lane 0 read as type training, and a CRC
       error sets a fault only on a header that reads data or carries a
       window total, so the realignment loses nothing and sets no fault.
     - testbench run tx_reset_idle, a transmit reset on a link without data
       followed by all traffic on that link, with ``LINK_FAULT`` checked
       clear
   * - C5
     - With 8 link credits and no allowance for PHY latency, the credit round
       trip exceeds the 64 cycles that the credits cover at every allowed
       depth. Each egress port then falls below one flit per cycle.
     - High
     - ``LINK_CREDITS`` and ``RX_FIFO_DEPTH`` are 12, covering 96 cycles, and
       ``DESKEW_DEPTH`` is 6. With a PHY latency of 4 cycles each way, the
       round trip derived from the RTL is 66 to 90 cycles at depth 6. At
       depth 12, the limit of the range, it is 78 to 102, so the cover falls
       6 cycles short only when every wait is at its largest at once.
     - testbench run workload, with the lane model's PHY latency of 4
       cycles and random skew up to 5 words, which measured 2000 flits in
       and 1998 out per 1,000 cycles. Depth 12 is covered by the derivation
       only.

The top's ``core_clk`` structure was changed for run T12 (the top's
registers hung on the spine's last buffers, *Kerikeri-ILB Specification*,
section 10.1), and the changed plan was reviewed against the requirements
alone. Its findings are listed in the following table. They were not shown
with failing cases, so the last column names the measurement that settles
each one.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Finding
     - Severity
     - Action
     - Covered by
   * - K1
     - The insertion budget's segments did not add up to its total, and the
       three changes it names leave about 607 ps, over 600 ps, unless the
       segments between the spine's levels also shrink.
     - High
     - Budget table corrected to the measured chain (825 ps in T10) and the
       wire figures marked as estimates to be measured.
     - spine trace of run T12 (``scripts/reports/spine_trace.tcl``) and the
       clock report on its routed database
   * - K2
     - Top registers balanced to the partitions' mean sit near 570 ps, which
       leaves little of the fabric outputs' cycle if their budget counted from
       the clock port.
     - High
     - None needed: the port budgets count from the layout's mean clock
       arrival (section 10.3), so port skew, not insertion, binds them.
     - port_skew of sign-off on run T12
   * - K3
     - The SRAM clock tap was ambiguous: at a spine leaf it would be 300 ps
       early, at a local leaf one buffer is less than the macro's 50 ps of
       hold at FF.
     - High
     - The tap is the net one buffer above the leaf of the nearest flop of the
       macro's own resequencer. Hold at the macro's inputs is repaired at
       both corners.
     - sign-off slack at SS and FF on run T12 (the macro's view is typical
       only, so its figures are estimates)
   * - K4
     - In ``shift`` the top's registers see the mux, spine and delay buffers
       while each partition sees its own mux, so chain hops between the two
       can miss hold.
     - High
     - Lockup latches at every hop between trees, and hold repair in
       ``shift`` (planned).
     - flat timing in ``shift`` at SS and FF, and the scan shift simulation,
       on run T12
   * - K5
     - The west branch's detour in T10 was not explained, and double-width
       nets need a clear corridor.
     - High
     - The spine is never buffered again, and the routing stage prints how
       far each spine net's guides stray from its pins.
     - spine lines of run T12's routing log and the spine trace
   * - K6
     - Without repair, the spine's long nets may break the slew limit where
       no repair may act.
     - Medium
     - Slew on the spine is read from sign-off; a repeater of the spine's own
       is the remedy.
     - sign-off electrical on run T12
   * - K7
     - The partition's 280 ps tree in the budget rests on no run.
     - Medium
     - Partition tree with fewer, stronger levels (planned).
     - planned: a partition run with its own clock report
   * - K8
     - No skew budget for paths between regions, with about 470 ps unshared
       on each side of the spine root (about 47 ps at 5% OCV).
     - Medium
     - Regions are balanced to one mean, and the clock report gives their
       spread.
     - clock report (hierarchy skew) and flat timing on run T12
   * - K9
     - The balance is made at SS. Cell-delay buffers and wire-heavy trees
       scale differently to FF, which can turn into hold misses there.
     - Medium
     - Hold is repaired at both corners after the balance.
     - clock report at FF and sign-off hold at FF on run T12
   * - K10
     - Each last spine buffer drives two partitions' pins, whose leaf wires
       differ unless the pin sits on the partition's centreline.
     - Medium
     - The buffer sits midway between the two pins. Routed in T10, the two
       pins of one buffer still differed by up to 7.8 ps (``u_link_4`` and
       ``u_link_5``).
     - spine trace of run T12 (arrival at all eight pins)
   * - K11
     - A 150 ps lane tree against a 50 ps minimum input delay needs hold
       delay on every receive bit.
     - Medium
     - As R10: the delay sits next to the pins inside the partition.
     - flat timing hold at FF on every ``rx_data`` input
   * - K12
     - The AO21x2 used as the clock mux distorts the duty cycle and needs case
       analysis in each mode.
     - Low
     - Case analysis on ``scan_mode`` in both modes' constraints; minimum
       pulse width is checked by sign-off.
     - sign-off clocks and slack on run T12
   * - K13
     - Clock gates, the clock cells' threshold voltage and IR drop are not in
       the budget.
     - Low
     - The top has no clock gate; the clock cells are LVT; the drop is judged
       by sign-off.
     - sign-off ir and the SLVT share on run T12

The partitions' ``scan_clk`` pins were then moved from the ``scan_clk`` port
to the top's ``core_clk`` root behind its mux (*Kerikeri-ILB Specification*,
section 2.3), and the changed plan was again reviewed against the
requirements alone. The plan reviewed fed the pins with ``core_clk`` in
``func`` as well. The partition's testbench check then found its
``scan_clk`` pin toggling at 1 ns against the pin's 10 ns, so the pins are
now gated by ``scan_mode`` and held low in ``func``, which also settles S8.
The review's findings are listed in the following table. Like the K rows,
they were not shown with failing cases. A run named in the last
column that has not been judged yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Finding
     - Severity
     - Action
     - Covered by
   * - S1
     - The insertion budget still allowed the mux's saving to come from
       leaving the partitions' path, which the change rules out, since the
       partitions now take their shift clock from behind the top's mux.
     - High
     - That option is struck from the budget. Only a faster mux cell is
       left for that segment, and insertion stays pending against 600 ps.
     - clock report on the routed top (planned; run T26, which was to give
       it, was ended in its detailed route)
   * - S2
     - Each spine leaf now also drives two partition ``scan_clk`` pins, a
       load that the leaf's budget line does not count, on a net that repair
       never resizes.
     - Medium
     - The pin loads 0.87 fF in the partition's SS view (against 5.12 fF at
       ``core_clk``), and the partition buffers it behind the pin.
     - partition view of run P10; at run T26's global route the partitions'
       ``core_clk`` pins lie at 389 to 405 ps at SS; leaf delay in the clock
       report (planned)
   * - S3
     - Behind ``scan_clk`` the view reaches the lane trees as well as the
       core tree, so balancing the region roots against that pin would aim
       at the wrong mean.
     - Medium
     - The ``scan_clk`` pins are not on ``core_clock`` when the spine is
       built, and the regions are balanced on the ``core_clk`` pins alone.
       Each pin's gate then joins its ``core_clk`` pin's leaf.
     - clock stage log of run T26 (eight gates on their partitions' leaves,
       regions balanced on the ``core_clk`` pins); clock report (planned)
   * - S4
     - A connection made only in layout would leave the RTL and the netlist
       driving the pin from different nets.
     - Medium
     - The gate is in the top's RTL. The clock stage copies it per
       partition and feeds each copy from the spine leaf, which is
       equivalent because ``core_clock`` is ``scan_clk`` whenever
       ``scan_mode`` is 1.
     - sign-off design and bench at the top, ``make test``
   * - S5
     - With ``scan_mode`` free, ``core_clk`` would reach the lane registers
       through the partitions' lane clock muxes in ``func``.
     - Medium
     - Both modes' constraints hold ``scan_mode`` by case analysis, at both
       levels and in flat timing, which holds the partitions' ``scan_clk``
       pins low in ``func``.
     - sign-off crossings and slack in both modes (planned); the stage
       check's case-analysis note, seen to fail with ``scan_mode`` free
   * - S6
     - A chain that leaves one partition chain on a lane-tree flop and
       enters the next on a core-tree flop passes between trees through the
       top's wiring.
     - Medium
     - Those links are timed at the top in ``shift`` through the views of
       both modes, and hold is repaired there by the ``shift`` round.
     - sign-off slack in ``shift`` at FF and the scan shift simulation
       (planned)
   * - S7
     - The die's test controller sees every chain clocked about one core
       insertion after its ``scan_clk`` edge.
     - Medium
     - The ``shift`` port budgets (2 ns of the 10 ns cycle on each side,
       counted from the mean ``scan_clk`` arrival at the registers) are
       given in the integration notes and the constraints.
     - sign-off slack and port budgets in ``shift`` (planned)
   * - S8
     - Inside each partition the ``scan_clk`` pin's net now toggles at
       1 GHz in ``func``, as far as the scan inputs of its six clock muxes,
       which the partition's own power and drop figures do not count.
     - Low
     - The pins are gated by ``scan_mode`` at the top and held low in
       ``func``.
     - sign-off bench at the partition (clock period on ``scan_clk``)
   * - S9
     - With the lane clock arcs disabled in ``shift``, the lane data ports
       would be unconstrained if the view had no ``scan_clk`` arcs on them.
     - Low
     - The view of both modes gives every data port a ``scan_clk`` arc, with
       the ``shift`` budgets.
     - sign-off unconstrained-endpoint check in ``shift``: passes in CI's
       early run on the netlist; on a routed top (planned)
   * - S10
     - Capture (``scan_mode`` 1 with ``scan_en`` 0) is not described.
     - Low
     - It is not a mode of this block and is not timed, as section 2.3 of
       the specification states.
     - not applicable

The spine's root branches then got one repeater each, and the routing stage
a second balance of the register regions on the global routes (section
10.1 of the specification, runs T29 to T33). This changed plan was reviewed
once more against the requirements alone. Its findings and the actions
taken are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Finding
     - Severity
     - Action
     - Covered by
   * - B1
     - The insertion budget still prices the root branch as one 300 um wire
       and has no row for the repeater, nor for the default-rule routing
       and the region delay buffers.
     - High
     - Section 10.1 now gives the repeater's segments on T30's global
       routes. A budget at SS with every segment as its own row is still
       to be derived, and insertion stays pending against 600 ps.
     - clock report on a routed top with the repeaters (planned: run T32)
   * - B2
     - The section said the spine's long nets must stay single wires, which
       the repeater contradicts, and a routed branch can still detour.
     - Medium
     - The text now separates repair buffers, which must not split the
       spine, from the spine's own placed repeaters. The routing stage
       prints each spine net's stray from its pins.
     - spine lines of the routing log (T30: root net 41.7 um)
   * - B3
     - Raising every region to the latest mean moves a region away from
       its own two partitions, which stay fixed on their leaf.
     - High
     - Kept: in T33 only the central region, which hangs on the root net
       and has no leaf partitions of its own, was more than one buffer
       behind, and balancing it to its neighbours removed the hold misses
       between regions. Regions on leaves stayed within 13 ps.
     - T33's routing log (buffers per region) and hold at FF on the global
       routes; sign-off slack on a routed top (planned)
   * - B4
     - Both balances match mean arrivals, while the limit is on skew
       between registers.
     - Medium
     - The clock report and sign-off's clocks check judge the spread; the
       balance only sets the means.
     - clock report and sign-off clocks on a routed top (planned)
   * - B5
     - The corner of the second balance is not named, and a balance of
       cell-delay chains against wire-heavy paths moves between SS and FF.
     - High
     - It measures at SS, as section 10.1 now says. Hold at FF is read
       after it and repaired in the rounds.
     - T33 at global route: hold at FF -35.0 ps after the repair there
   * - B6
     - The detailed router routes the spine at the default rule after the
       balance, which adds 50 to 70 ps that nothing measures again.
     - Medium
     - Measured after routing by sign-off and the repair rounds, which
       repair hold and setup on the routed database.
     - sign-off slack and clocks on T32 (planned)
   * - B7
     - Raising a region toward the insertion limit could take the fabric
       output registers' cycle.
     - High
     - None needed: the port budgets count from the layout's mean clock
       arrival (section 10.3), as for K2.
     - port_skew and output setup of sign-off on a routed top (planned)
   * - B8
     - In ``shift`` the delay buffers sit on the scan clock path too, and
       the chain links between a partition and a region are not measured.
     - Medium
     - The ``shift`` round balances the scan trees and repairs hold in
       ``shift``; the chains keep their lockup latches at every hop.
     - sign-off slack in ``shift`` at FF and the scan shift simulation on a
       routed top (planned)
   * - B9
     - The number of buffers is decided at run time, with no stated step,
       order or cap.
     - Medium
     - One pass, regions in index order, a step measured on the root's own
       balance buffer, at most 20 buffers, and each count printed in the
       routing log and kept in the run record.
     - T33's routing log (three buffers of 28.6 ps, central region)
   * - B10
     - Where the delay buffers go, which rule their nets take, and whether
       the partition pins move after them are not stated.
     - Low
     - They stand at the region root, on default-rule nets, and split the
       net in front of the root. In T33 that was the end of the central
       region's own balance chain, so no spine net's load changed.
     - partition pin arrivals in the routing log of a run with the step
       (planned)

The spine's root branches then got a head buffer beside the root, each
partition pin a buffer of its own, and the repair after the global route
holds the clock cells in place (section 10.1 of the specification, run
T34). This changed plan was reviewed once more against the requirements
alone. Its findings and the actions taken are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Finding
     - Severity
     - Action
     - Covered by
   * - C1
     - The two new buffer levels add to an insertion that already misses
       600 ps: T34's pins at 356.5 to 380.1 ps plus the partition's own
       tree put the latest register near 725 ps at SS.
     - High
     - None in the spine. The miss stays open in the clock report's
       pending row, and the budget's two remaining means (a faster mux and
       a shorter partition tree) have not been taken.
     - clock report on a routed top (planned)
   * - C2
     - The region balance only adds delay, so the fabric port registers are
       clocked late against the 550 ps output budget.
     - High
     - As for B7: the port budgets count from the layout's mean clock
       arrival (section 10.3).
     - output setup and port skew in sign-off on a routed top (planned)
   * - C3
     - With the sign-off derates, registers on opposite root branches share
       only the path to the root's output, so skew across the hierarchy
       can exceed 100 ps.
     - High
     - Judged by sign-off's clocks check and the clock report, which time
       the layout flat with the derates.
     - sign-off clocks on a routed top (planned)
   * - C4
     - The balance is set at SS while the spine is mostly wire and the
       region chains are cells, so the regions come early at FF.
     - Medium
     - Hold at FF is read after the balance and repaired in the rounds.
       The head and pin buffers move the spine toward cell delay.
     - T34's global routes: hold at FF -55.2 ps after repair (T30:
       -79.6 ps); sign-off S16 on T34 routed: -137.7 ps at FF, the central
       region's root 150 ps ahead of its neighbour's at FF (open)
   * - C5
     - A balance in every func round reroutes clock nets and can only
       raise the target from round to round.
     - Medium
     - Each buffer splits the net between a region's last balance buffer
       and its root, never a spine net, and the round logs the buffers per
       region. The round's hold repair runs after the balance, and the last
       func round rechecks both modes' setup and func hold.
     - the func round's log on a routed top (planned)
   * - C6
     - In ``shift``, ``scan_clk`` reaches the partitions' core flops, their
       lane flops and the top's other domains along paths of very
       different length.
     - Medium
     - As for S6: every chain hop between trees has a lockup latch, and
       the ``shift`` round balances the scan trees and repairs hold.
     - sign-off slack in ``shift`` at FF and the scan shift simulation on
       a routed top (planned)
   * - C7
     - The clock stage replaces the RTL's ``scan_clk`` gate by eight
       copies fed from the pin buffers, which only holds if no clock
       reaches a partition's ``scan_clk`` pin in ``func``.
     - Medium
     - Each copy is the same AND of ``scan_mode`` and the clock, and both
       modes' constraints hold ``scan_mode`` by case analysis.
     - sign-off crossings and slack in both modes and the scan shift
       simulation on a routed top (planned)
   * - C8
     - The spine is routed at the default rule, and neither its current
       density nor crosstalk on it is checked.
     - Low
     - Not checked by the flow. The kit's technology LEF gives no current
       limits.
     - not checked
