=============================================================================
T45 to T47: the top on the reset mends and P19, the corrected balance, an ECO
=============================================================================

1 Runs
======

=== ============================================================================
Run What it did
=== ============================================================================
T45 ``make kerikeri_ilb.final THREADS=12`` from an empty top build folder on
    P19 (run record P19), on the RTL of commit c77ab73 with the flow of
    commit b4006c1: the clock stage stops a region within half of its
    measured step, and the rounds' rebalance measures the step on a
    balance or a rebalance buffer and aims every region at the latest
    partition mean. Stopped in its routing stage (section 3).
T46 The same command after commit 8c5abe7, which aims the rebalance at the
    latest region or partition mean again and keeps the step and the stop.
    Synthesis, floorplan, placement and the clock stage are T45's.
S34 The whole sign-off of the top on T46's final database
    (``signoff run signoff/kerikeri_ilb.toml --record -j 10``).
T47 ``make kerikeri_ilb.final THREADS=12`` on T46's build folder after
    commit a9f03ae: the new ECO stage ``5_vt``
    (``flow/kerikeri_ilb/vt_eco.tcl``) swaps threshold flavours on T46's
    routed database, and the top's final stage
    (``flow/kerikeri_ilb/final.tcl``) starts from it. Everything before
    ``5_vt`` is T46's.
S35 The whole sign-off of the top on T47
    (``signoff run signoff/kerikeri_ilb.toml --record -j 11``), stopped
    after its lvs check failed (section 4).
T48 The same command after commit c180a9b, which applies T47's swaps
    to a fresh copy of T46's routed database.
S36 The whole sign-off of the top on T48, as S35.
=== ============================================================================

2 Causes of the misses that grew in T44
=======================================

T44 missed more than T42 in routing, ``func`` setup and hold, port skew,
insertion and hierarchy skew. Each was traced on the final databases of
both runs, with one corner loaded per OpenROAD session and the run's own
partition views. Those sessions gave sign-off's worst figures on the same
endpoints (T44 setup -62.0 ps at SS, hold -26.7 ps at FF; T42 setup -8.2 ps).
One procedure explains most of it, the balance of the top's register
regions, and neither P18 nor the slew margin of commit 775888d is the main
cause.

The regions are balanced at the clock stage (``balance_core_clock``), on the
global routes and in each ``func`` round (``rebalance_regions``). The later
steps can only add buffers, and in T44 their target was the latest region
or partition mean. The logs of both runs give the following targets.

============== ================================ ======================================
Step           T42 target, buffers added        T44 target, buffers added
============== ================================ ======================================
clock stage    partitions, gaps left +5.2 to    partitions, one region ends 13.1 ps
               +11.6 ps                         late
global routes  705.7 ps, 1                      742.9 ps, 7
``func`` round 821.6 ps, 11                     854.5 ps, 20 (9 on region 4)
last round     822.2 ps, 2                      911.3 ps, 12
============== ================================ ======================================

Two faults turned a 12 ps difference into 111 ps.

* The clock stage gave a region another buffer whenever its gap exceeded
  12 ps, while a buffer costs about 25 ps at SS. One region of T44 stood
  12.4 ps early, took a buffer and ended 13.1 ps late, where T42's stopped
  11.6 ps early. That region then set the target on the global routes.
* ``rebalance_regions`` measured the step only on a root driven by a
  ``core_clk_balance_*`` buffer, and took 20 ps otherwise. After the
  global-route pass the roots were driven by ``core_clk_rebalance_*``
  buffers, which cost 25.4 to 28.9 ps each at SS. Region 4 took nine
  buffers for a 172.4 ps gap, where six would have done, and came out at
  911.3 ps against its 854.5 ps target. The last round took that as the
  target of every region.

The top's registers ended at 893.4 to 995.2 ps at SS (mean 940.1 ps),
against 799.7 to 857.2 ps (mean 828.7 ps) in T42, and the region means lie
67 ps apart against 25 ps. Each miss follows from that as given below.

=============================== ==============================================
Miss, T44 against T42           Cause
=============================== ==============================================
insertion 995.2 / 857.2 ps      the region overshoot alone
hierarchy skew 265.4 / 91.1 ps  the overshoot (138 ps), one flop of P18 that
                                the partition's clock stage hung on a branch
                                net (26 ps, present in P18's clock stage
                                database), and the full route's longer west
                                spine nets (11 ps)
setup -62.0 / -8.2 ps (SS)      launching regions 48 to 67 ps after the
                                capturing ones and 130 to 145 ps after the
                                partitions, and longer hold chains on the
                                fabric inputs (320 of 463 endpoints)
hold -26.7 / -7.0 ps (FF)       the capture region 76 ps later than in T42
                                against unchanged partition pins
port skew 59.9 / 48.0 ps (FF)   the egress regions raised by the last round,
                                the ingress region not
331 routing violations          1,080 hold buffers in a 162 um2 box at the
                                fabric input pins (573 in T42), 87% of its
                                area against 71%
=============================== ==============================================

The fabric inputs' budgets count from a reference register near the mean
clock arrival, which lay in another region than the ingress registers. The
``func`` round raised the ingress region about 44 ps past it, so that round
and the last put 735 and 383 hold buffers on the ``in0_flit`` and
``in1_flit`` inputs, and the window that failed to route lies where those
pins enter. 15 of the 463 failing setup paths pass through a buffer of the
slew margin, which adds 6 cells to the window, and the rebalance runs before
that repair, so the margin set no target. The run record T44 counted the
hold buffers of the ``func`` and last rounds from their log lines (158 and
53); the databases gained 4,069 and 2,379 cells named ``hold*`` in those
rounds.

Commits b4006c1 and 8c5abe7 measure the step on either kind of buffer and
stop a region within half a step at both stages. The reference register and the spine's routing were left as they
are; the first follows the regions once they meet, and the second is
listed as open.

Not traced: why the router lengthened the west spine nets, why the rounds'
log lines undercount the hold buffers, and ``shift`` beyond the hold-buffer
counts. No run isolated the slew margin from P18.

3 T45 and T46
=============

On T45's clock stage every region ended within half a step of its
partitions (gaps -5.3 to +1.4 ps at SS), where T44's left one region 13.1
ps late. On the global routes the central regions then stood later than
the others, because the spine's wires grow and the central regions hang
on cell delay:

========== ============== ============== =================================
Region     Registers, SS  Partitions, SS T45 target (partitions alone)
========== ============== ============== =================================
2          711.3 ps       680.0 ps       703.3 ps, no buffer
3          693.0 ps       680.0 ps       703.3 ps, no buffer
4          736.9 ps       689.5 ps       703.3 ps, no buffer
5          734.4 ps       703.3 ps       703.3 ps, no buffer
6          717.7 ps       703.3 ps       703.3 ps, no buffer
========== ============== ============== =================================

A target at the partitions alone would have left the ingress and
resequencer regions 44 ps after region 3, which holds egress registers,
so T45 was stopped and T46 aims at the latest region or partition mean
again. T46's global-route pass added one or two buffers to regions 2, 3, 6
and 7, all at a measured step of 28.7 to 28.9 ps. Its ``func`` round
measured the regions at 668.7 to 860.9 ps (region 4 drops by about 70 ps
when its first buffer is split, as in T42) and aimed at 860.9 ps; the last
round found them at 829.0 to 853.8 ps and added one buffer. The flow's
figures, against T42's and T44's:

=============================== ============ ============ ============
Figure                          T46          T44          T42
=============================== ============ ============ ============
``func`` round target           860.9 ps     854.5 ps     821.6 ps
last round target               853.8 ps     911.3 ps     822.2 ps
setup ``func`` SS, last round   -132.2 ps    -142.6 ps    -33.3 ps
before
hold ``func`` FF, last round    -8.1 ps      -30.1 ps     +5.1 ps
before
full route, violations per pass 20,716;      24,067 ...   0 after 8
                                3,187;       331 after 10
                                2,117; 49;
                                1; 1; 0
final stage setup SS, hold FF   -50.7 ps,    -62.0 ps,    -12.7 ps,
                                -11.8 ps     -26.7 ps     -3.5 ps
=============================== ============ ============ ============

The full route destroyed 48,508 wires and reached 0 violations in its
seventh pass. Synthesis of the top gives 34,013 cells (T44: 33,598).

S34 on T46 read SIGNOFF FAIL only because the pending rows for routing,
lvs and drc had nothing left to hold: routing, lvs and drc are clean.
Setup in ``func`` missed by 50.7 ps at SS on 104 endpoints, most of them
into the selector's ``sel_data`` registers. The worst path launches at
``u_selector.dispatch_data_q[6]`` at 850.2 ps, crosses four fanout buffers
and four hold buffers, and is captured 78 ps earlier with the 5% derate
and little common path between the two regions.

4 The threshold ECO (T47)
=========================

A flavour of the same cell has the same outline and pins, so the stage
``5_vt`` mends setup without routing. Its passes swapped 643 and then 12
cells of the paths within 5 ps of setup to SLVT, leaving out cells on
paths within 5 ps of hold at FF, and then slowed 187 and 2 cells of the
failing hold paths at FF to RVT where their outputs kept 40 ps of setup at
SS; 809 cells changed in all. Registers, macros and the drivers of clock
nets keep their cells. The timing that the session reads after
``replace_cell`` rests on stale parasitics (setup -954.5 ps) and is not
used. The final stage's own extraction read setup +12.7 ps at SS and hold
-7.6 ps at FF.

The first version saved the session's own database, on which the
extraction had run, and sign-off S35 on it failed lvs: 6 wires, vias or
pins of the database missing from the GDS, all on M2 (for example at
655.494, 92.997 um). Extraction drops the router's patches from the
database, as the final stage's own comment says, so the stage now writes
its swaps to a list, and a second session applies them to a fresh copy of
the routed database (commit c180a9b). S35 was stopped after that
finding; its setup check had passed, with output setup -3.0 ps.


5 Misses that are worse than T42's
==================================

T48 differs from T47 only in the router's patches that the ECO session had
dropped, so the timing figures of S35 on T47 hold for T48 and S36 repeats
them. Each miss that is worse than in S29 on T42 is traced below.

``func`` hold at FF, -11.8 ps against -7.0 ps, 20 endpoints. The worst
path is of T42's worst class, ``out1_ready`` into the egress registers of
``u_resequencer_1``. Sign-off counts the input's hold budget from the
register nearest the mean arrival of all ``core_clk`` registers,
``sel_last[1]`` at 475.9 ps at FF, and the capture register
(``_56303_``) is clocked at 567.2 ps, 91.3 ps later. The flow's own
session picks its reference register afresh and read -7.6 ps on its
final database, so its last repair left that much. The regions of T46
meet within 26 ps at SS, as T42's did, but the egress region stands at
the late end of them (region 3 at 869.5 ps mean against region 4's 849.3
ps at SS).

``func`` hold at TT, -1.7 ps on one endpoint against +10.1 ps. It is a
scan path between two neighbouring registers of ``u_resequencer_0``
(``xfer_data[809]`` QN into ``xfer_data[776]`` SI), which meets hold at SS
and FF. The flow repairs hold at SS and FF only.

``shift`` hold at the partitions' ``rx_data`` inputs, -151.3 ps at SS
against -136.4 ps. The worst path (``rx_data_18[6]`` into ``u_link_4``)
counts its input budget from ``u_selector.far_total_q[0][4]`` at 838.1 ps,
23.0 ps later than T42's reference, which gains hold. The partition's
``scan_clk`` pin is clocked at 632.7 ps, 20.0 ps later than T42's worst
(the west spine nets are longer, section 2), and P19's view gives the
``rx_data`` input a hold time of 350.5 ps at SS against P16's 333.1 ps. The
two lose 37.4 ps, and the net change is 14.9 ps. Why P19's ``scan_clk``
tree is longer than P16's was not traced.

Port skew on ``core_clk`` at FF, 51.1 ps against 48.0 ps (S34; the
threshold swaps change no clock cell): 47 of 1,971 port registers lie
outside 50 ps of the mean, all in ``u_ingress_0`` (earliest 456.6 ps
against the mean of 507.7 ps). The ingress registers hang on region 4,
which the last round left 13.1 ps under its target, inside the half-step
stop of 14.4 ps, and the full route then put the egress region 3 another
24 ps later (845.9 to 869.5 ps at SS).

Static IR drop on VDD, 2.17% against 2.14% (S34), at ``u_link_5``
(830.9, 45.0 um), where the top's grid meets the partition's M6 supply
pins; VSS is unchanged at 1.79%. The summed drop also carries P19's own
0.50% against P16's 0.37% (run record P19). Neither change was traced
segment by segment.

``core_clk`` insertion, 898.8 ps at SS against 857.2 ps (clock report,
flat, at ``sel_data[509]``), and skew across the hierarchy, 145.6 ps at SS
and 114.5 ps at FF against 91.1 and 93.2 ps. The top's latest register is
41.6 ps later than T42's. The global-route pass raised four regions to
region 4 (736.9 ps), whose first buffer still drove 32 loads. The
``func`` round splits that buffer first, which moved region 4 about 70 ps
earlier (668.7 ps), and its target came from region 6, which the
global-route pass had raised, at 860.9 ps on the routed parasitics (T42:
821.6 ps). The last round aimed at 853.8 ps against T42's 822.2 ps. The
earliest partition register, in ``u_link_1``, is clocked at 753.2 ps
against T42's 766.1 ps. P19's own skew is 65.2 ps against P16's 38.9 ps,
as P18's was (69.2 ps), where the tracing of T44 found one register on a
branch net of P18's tree; P19's tree was not traced. Splitting the
region roots ahead of the global-route pass is the next means and was not
run.

Flat setup, -31.6 ps at SS against -18.3 ps. The worst path is the port
of sign-off's output-setup miss, ``out0_flit[148]``. The flat session
counts its budget from the register nearest the mean arrival of all
registers, a register of ``u_link_3`` at 831.3 ps, 46.0 ps before the
launching egress register (877.3 ps), so the top registers' later clock
against the partitions costs it directly.

6 Verdict
=========

S36 on T48 reads **SIGNOFF OPEN** (not signed off): 25 checks pass, and
ir, slack, clocks and electrical fail only on items under their pending
rows. S34 on T46 passed routing, lvs and drc and failed them only on the
pending rows that they had outgrown, which are now removed.

=============================== ====================== ======================
Check                           S36 on T48             S29 on T42
=============================== ====================== ======================
setup ``func`` SS               met                    -8.2 ps
output setup ``func`` SS        -3.0 ps (1 endpoint)   -4.2 ps
hold ``func`` SS, TT, FF        met, -1.7, -11.8 ps    met, +10.1, -7.0 ps
hold ``shift`` SS, TT, FF       -151.3, -124.9,        -136.4, -108.4,
                                -112.7 ps              -101.3 ps
slews over 320 ps               7 at SS                67 at SS
routing, lvs, drc               clean                  clean
port skew ``core_clk`` FF       51.1 ps                48.0 ps
IR drop VDD, VSS                2.17%, 1.79%           2.14%, 1.79%
mutants                         29 of 30, 20 of 20     30 of 30, 20 of 20
coverage                        99.5% lines, 99.2%     99.5%, 99.2%
                                branches
=============================== ====================== ======================

Project reports on T48 with P19: four-state and scan shift pass at both
levels, Gray buses 358.1 ps and 51.6 ps of spread at SS (pass), SLVT share
2.0% top and 0.6% overall (pass), utilization 51.8% at the start (pass),
reserved tracks pass; flat timing, the clock report and the summed IR drop
(2.68% and 2.22%) miss, as section 5 gives.

.. image:: images/t46_final.png
   :width: 100%

The picture is the final stage's view of T48's merged GDS.

7 Times
=======

At 12 threads: T45 from synthesis to its clock stage about 13 min; T46
from the routing stage to the final stage 1 h 41 min, beside CI; T47 and
T48, the ECO stage and the final stage, about 5 min each. S34 took 36 min
at ``-j 10``, S36 37 min at ``-j 11``, with the reports beside it.

8 Not run
=========

No run split the region roots ahead of the global-route rebalance, routed
the spine before the full route, or isolated the slew margin from the
partition. The ``func`` hold misses at FF and TT and the output setup miss
were not repaired by buffers, which would need routing. ``make handoff``
was not run on T48.
