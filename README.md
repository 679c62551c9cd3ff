# Kerikeri-ILB

Kerikeri-ILB is the multi-link interleave bridge between a GPU compute die's fabric and eight links to its I/O die, in ASAP7 at 1.0 GHz. It spreads two 256-bit flits per core cycle over eight four-lane link partitions (`ilb_link`, hardened once and placed eight times) and puts each of eight ordering domains back in order on receive, through resequencers held in eight SRAMs.

![kerikeri_ilb routed](doc/images/kerikeri_ilb.png)

The picture shows the whole block routed (run T48's final stage on the current RTL and P19, after its four repair rounds, the full route of the last and the threshold ECO, 1,211 x 160 um): the eight link partitions along the south edge, the two groups of four SRAMs at the north edge of the strip 250 um out from its centre, and the strip's own logic between them. It is the final stage's picture of the merged GDS.

**The design is not signed off.** The partition is: run P19 on the RTL of commit c77ab73 reads SIGNOFF PASS in its whole sign-off S33 (run record P19). The top is not: run T46 rebuilt it on P19 with the corrected clock balance of its register regions, and run T48 added threshold swaps on the routed database (`make` stage `5_vt`). Its whole sign-off S36 reads SIGNOFF OPEN (25 checks pass): routing, lvs and drc are clean again and `func` setup is met, while the `func` hold at FF (-11.8 ps) and TT (-1.7 ps), the output setup (-3.0 ps), the `shift` hold at the partitions' `rx_data` inputs (-151.3 ps), port skew (51.1 ps at FF against 50), 7 slews and the 1,064 lane ports without a buffer, and the IR drop (2.17%) are open under `signoff/pending` (run record T46). The causes of T44's misses and of each miss that is worse than T42's are traced in the same record.

## Targets and results

The table gives every target of the specification with the best figure measured so far, the run that made it and the commit of that run. Figures marked *flow* are the flow's own estimates before extraction, not sign-off figures. Figures that rest on the SRAM's typical-only timing view are estimates. Run records are in `runs/` (index: `runs/index.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput, sustained workload | 1995 flits per 1,000 cycles or more | 2000 | signoff bench, 344b29d |
| Egress throughput, sustained workload | 1995 flits per 1,000 cycles or more | 1998 | same |
| Uncontended latency, last word out of deskew to `outP_valid` | 12 cycles or less | 8 to 10 (lower and upper bound of the method) | testbench run latency, 19db615 |
| No flit lost or reordered, drifting phase, skew up to depth less one word | all runs | 12 of 12 runs pass on the current RTL. Runs tx_reset, core_reset, rx_reset and crc_error carry the checks of commit 5fc6642 (a lost flit in a transmit reset with `tx_clk` running, 1 to 2 ns reset pulses, a misplaced mark), which fail on the RTL before commit b493dc4, and runs rx_reset and core_reset those of commit eae0d4b (late transmit and lane clocks at power-up from a random start, three core resets inside one cycle), which fail on the RTL before commit 9614d18 | signoff bench in S33 and S36, bde7733 |
| Two dies joined link to link, staggered resets, one link reset on both dies, a total lost in a transmit reset, totals kept in staging through training | no flit lost or reordered | runs two_die, window_refresh and staged_total pass (extra bench `kerikeri_ilb_two_die_tb`, run in coverage and mutants); window_refresh and staged_total fail on the RTL before commit 2ecb811 | signoff coverage in S36, c180a9b |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor sits in a lane buffer's copy of the kept read pointer, which the lane's write side never reads | signoff mutants in S36, c180a9b |
| Mutants caught, partition | 26 of 30, 14 of 20 | 28 of 30, 16 of 20; survivors in the full draw: the staging queue's full test (never reached, since the selector never sends into a full queue) and lane 1's clock inverted (no difference at the ports); in the control draw four more, not studied one by one (run record P19) | signoff mutants in S33, 25c8e34 |
| Line and branch coverage, top | 90% each | 99.5% lines, 99.2% branches | signoff coverage in S36, c180a9b |
| Line and branch coverage, partition | 90% each | 99.0% lines, 98.9% branches | signoff coverage in S33, 25c8e34 |
| Partition cells (`ilb_link`) | planned 21,000, ceiling 42,000 | 23,641 at `DESKEW_DEPTH` 6 | P19 synthesis, c77ab73 |
| Top cells of its own (`kerikeri_ilb`) | planned 19,000, ceiling 38,000 | 34,013 | T45 synthesis, b4006c1 |
| Die area, partition | 10,320 um2 or less | 10,148.6 um2 (140.136 x 72.42 um) | P6 floorplan, d111f70 |
| Die area, top | 197,100 um2 or less | 194,271 um2 (1,211.3 x 160.4 um); T10 had 198,852 | T12 to T15 floorplans, 0d8aa66 and later |
| Starting utilization | 54% partition, 52% top (within 1 point) | 54.2%; top 51.8% (53.2% at the final stage) | utilization report on T48 and P19 |
| Setup, `func`, SS, partition | 0 ps or better | +4.6 ps | signoff S33 on P19, c77ab73 |
| Hold, `func`, FF, partition | 0 ps or better | +4.7 ps (SS +13.1 ps, TT +10.1 ps) | signoff S33 on P19, c77ab73 |
| Hold, `shift`, partition | 0 ps or better | +4.7 ps at FF, +10.1 ps at TT, +13.1 ps at SS | signoff S33 on P19, c77ab73 |
| Setup, `shift`, partition | 0 ps or better | +899.6 ps at SS | signoff S33 on P19, c77ab73 |
| Detailed routing, partition | no violation | none: 0 rule violations, shorts or opens, drc clean in the windows drawn, lvs clean | signoff S33 on P19, c77ab73 |
| Reserved M6 tracks, partition GDS | every third track free | 376 tracks, none used | check_reserved_tracks on P5 |
| Setup, `func`, SS, top | 0 ps or better | met; output setup -3.0 ps (1 endpoint, `out0_flit[148]`, miss); before the threshold ECO -50.7 ps (S34 on T46); S29 on T42: -8.2 ps | signoff S36 on T48, c180a9b |
| Hold, `func`, FF, top | 0 ps or better | -11.8 ps (20 endpoints, `out1_ready` into `u_resequencer_1`'s egress registers), -1.7 ps at TT on one scan path, met at SS; S29 on T42: -7.0 ps (misses, run record T46, section 5) | signoff S36 on T48, c180a9b |
| Hold, `shift`, top | 0 ps or better | -151.3 ps at SS, -124.9 ps at TT, -112.7 ps at FF on the partitions' `rx_data` inputs (527 endpoints at SS), from the partitions' longer `scan_clk` tree against the top registers' mean arrival, with no row for a hold buffer on these nets (run records T44, section 3, and T46, section 5); S29 on T42: -136.4 ps (misses) | signoff S36 on T48, c180a9b |
| Setup and hold, both modes, both levels flat, extracted | 0 ps or better | setup -31.6 ps (`func`, SS, output `out0_flit[148]`, whose budget counts from a partition register 46.0 ps before the launching egress register's clock); hold -30.3 ps (`func`, SS), -26.8 ps (`func`, FF), -95.9 ps (`shift`, SS), -80.8 ps (`shift`, FF) (misses); T42 with P16: setup -18.3 ps, hold down to -64.7 ps | flat timing on T48 and P19 |
| Hold at FF on every `rx_data` input, flat (R10) | 0 ps or better | met on all 512 bits | flat timing on T48 and P19 |
| `core_clk` insertion to any flop | 600 ps or less | up to 898.8 ps at SS (top registers; partitions 753.2 to 888.6 ps), 585.7 ps at FF; T42 with P16: 857.2 ps, T44: 995.2 ps (misses, run record T46, sections 2 and 5) | clock report on T48 and P19 |
| `core_clk` skew inside a partition | 80 ps or less | 65.2 ps at SS, every instance (T42 with P16: 38.9 ps) | clock report on T48 and P19 |
| `core_clk` skew across the hierarchy | 100 ps or less | 145.6 ps at SS, 114.5 ps at FF (miss); T42 with P16: 91.1 ps at SS, 93.2 ps at FF; T44: 265.4 ps | clock report on T48 and P19 |
| `rx_clk` and `tx_clk` insertion | 350 ps or less | 130.4 ps or less in every instance | clock report on T48 and P19 |
| `rx_clk` and `tx_clk` skew | 80 ps or less | 14.2 ps or less | clock report on T48 and P19 |
| Global route of the top with no overflow (R8) | 0 | 0 in T19 to T22 with the SRAM groups out of the centre, in 2 to 4 minutes (T14: 0 in 53 minutes; T15: 47) | T22, 4ffee10; T14, 127bfeb |
| Detailed routing, top | no violation | none: 0 rule violations after the full route's seventh pass, lvs and drc clean (S32 on T44 had 331 violations in one window, traced in run record T46, section 2) | signoff S36 on T48, c180a9b |
| Gray bus delay to first synchronizer, SS and FF | 500 ps or less | 358.1 ps worst at SS, 169.9 ps at FF | Gray report on T48 and P19 |
| Gray bus bit spread, SS and FF | 100 ps or less | 51.6 ps at SS, 24.1 ps at FF worst | Gray report on T48 and P19 |
| SLVT share of cells | 25% or less | 2.0% top, 0.6% overall | vt_share on T48 and P19 |
| Static IR drop per rail, partition plus top | 2% (0.6% + 1.4%) | partition 0.50% and 0.43%; top 2.17% on VDD (at u_link_5) and 1.79% on VSS (at u_link_1); sums 2.68% and 2.22% (misses) | signoff S33 on P19, S36 on T48; IR sum report |
| Whole sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**: 27 checks pass, none open | signoff S33 on P19, c77ab73 (`runs/signoff.csv`) |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 25 checks pass, routing, lvs and drc among them; slack, clocks (port skew 51.1 ps at FF against 50), electrical (7 slews, 1,064 lane ports without a buffer) and ir open under `signoff/pending`; S32 on T44 read SIGNOFF FAIL, S29 on T42 SIGNOFF OPEN with 26 checks passing | signoff S36 on T48, c180a9b (`runs/signoff.csv`) |
| Scan chains flushed in `shift` | every chain | 4 chains of 2,472 flops per partition and 8 chains through the top, all pass on the final databases | scan shift on P19 and T48 |
| No control output unknown after reset, four-state (Icarus) | every control output | RTL and final netlists of both levels pass (top: `in0_ready`, `in1_ready`, `out0_valid`, `out1_valid`, `reg_ack`; partition: 11 one-bit outputs) | four-state check on P19 and T48 |
| Reserved M6 tracks kept free over each partition, top GDS | every third track | 3,411 spans over the 8 instances, none used | check_reserved_tracks on T48 and P19 |
| Reserved M6 tracks open in the block's LEF | every third track over each partition | 376 over each of the 8 instances, open (the check fails on the fully blocked abstract) | `make handoff` on T10, b1fc2fb |

## Status

Closed: the specification, the port and register specification and the integration notes in `doc/`, the review table (R1 to R10 of the plan review, the five cases of the second review, K1 to K13 of the review of the top's changed clock plan), the reference model and the two Murphi models, the full RTL of both levels, the self-checking testbench with twelve runs and a second top of two bridges joined link to link, constraints for both modes, scan chains stitched on the clock tree, clock trees at both levels, the Tcl flow through routing, both levels routed to GDS at full size (P5 and T10) with a whole sign-off run each (S1, S2 and S3), the partition rebuilt on the current RTL with the repair round in its chain (P6 and P7, sign-off S4 and S5), the lane pins placed by a fixed rule (integration notes, section 6), the project's reports on both final databases, coverage at both levels, CI, the hand-off views (`make handoff`: GDS, netlists, the block's LEF with the reserved tracks open, the block's Liberty per corner and mode, SPEF, resolved SDC, the PHY black boxes and interface models, and the south-edge pin table), and the outline goals at both levels.

RTL freeze: the RTL of both levels is frozen at commit 19db615. An RTL change needs a reason from a report, a review or a failing test, and each change since has one. At commit 0241515 the framer's staging pop is held off by its reset (failing run tx_reset). The register read path is a `core_clk` pipeline of two stages behind core copies of the request fields, because the read mux behind the `reg_clk` address register set the top's worst setup paths (run records T8, T10 and T12). At commit cd4a9f9 the partitions' `scan_clk` pins are fed from the top's `core_clock` through a `scan_mode` gate (specification, sections 2.3 and 10.1; run record T23, section 4). At commit 2ecb811 four defects are mended, each with a test that fails on the RTL before it: a window total lost with its credit-only flit in a transmit reset is now sent again, because the selector marks one domain after another pending every 128 cycles (two-die run window_refresh); a flit kept in staging while its link is not sending leaves with window-valid 0, so a total far older than the age bound never reaches the far die (two-die run staged_total); a run of four CRC errors that retrains the receiver sets the fault unless every error after the first reads training (run crc_error); and the core side of every lane, transmit and register-port crossing is asserted through a plain two-flop synchronizer on `core_clk`, so every register behind it sees the reset in the same cycle (`make check-resets`, a structural check of the RTL). Specification sections 2.2, 3.2, 4.1, 4.2, 7.4, 8.1 and 8.3 and Ports and Registers sections 3.6 and 6 describe the result. At commit b493dc4 three more defects are mended, each with a bench check that fails on the RTL before it (commit 5fc6642): a transmit reset with `tx_clk` running could lose a data flit in the transmit FIFO with `LINK_FAULT` clear, because the read side's cleared pointer reached the write side's count before its own reset, and that count now uses the read pointer seen two cycles earlier (run tx_reset); a reset pulse of 1 to 2 ns on `tx_rst_n` or `core_rst_n` let the transmitter send old FIFO words again, a data flit twice, with no training, because the core side missed or took late a short pulse, and the core side's request flop now clears asynchronously and the far side stays in reset for ten of its own edges from the fall (runs tx_reset and core_reset); and an index mark on lane 0 of a data flit untrained the receiver with `LINK_FAULT` clear, which is now a lost event (run crc_error). The bench also checks after every transmit and core reset that a link sends training before anything else, and that no data flit leaves twice. Specification sections 2.2, 6, 8.1, 8.2, 8.3, 12.1 and 12.4, Ports and Registers sections 3.6 and 6 and integration notes section 3 describe the result. At commits 9614d18 and c77ab73 two defects of the new crossing reset are mended, each with a bench check that fails on the RTL before them (commit eae0d4b): a lane or transmit clock that first ran after its reset had risen could find the far side's settle count in a power-up state that released the side and put it back into reset on alternate edges, so the link never trained, and the count now reads settled only when every stage is full (run rx_reset, from a random start with a fixed seed); and a `core_rst_n` pulse between two `core_clk` edges left `LINK_FAULT` set, because the partition's core domain left reset on the edge on which its transmit crossing's core side entered it, and that domain is now held in reset through edge 4 by two plain stages behind its reset synchronizer (run core_reset). Specification sections 8.1, 8.2 and 12.4, Ports and Registers section 6 and integration notes section 3 describe the result.

Open:

- The partition is signed off: run P19 on the RTL of commit c77ab73 reads SIGNOFF PASS in sign-off S33, timing met in both modes at every corner (setup +4.6 ps at SS, hold +4.7 ps at FF), 28 of 30 mutants caught (run record P19).
- The top is not: run T48 on P19 reads SIGNOFF OPEN (25 checks pass) in sign-off S36 (run record T46). Routing, lvs and drc are clean, and `func` setup is met after the threshold ECO (S34 on T46 before it: -50.7 ps). Open: output setup -3.0 ps on one port; `func` hold -11.8 ps at FF on the fabric inputs `out1_ready` into `u_resequencer_1`'s egress registers, whose capture clock lies 91.3 ps after the budget's reference register, and -1.7 ps at TT on one scan path that the flow, which repairs hold at SS and FF, does not see; the `shift` hold at the partitions' `rx_data` inputs (-151.3 ps at SS, against -136.4 ps in T42), from the partitions' longer `scan_clk` tree and P19's 17.4 ps longer hold time there, with no row between port and pin for a hold buffer; port skew 51.1 ps at FF against 50, where region 4 was left 13.1 ps under the last round's target and the full route moved the egress region later; 7 slews up to 331.5 ps at SS; 1,064 lane ports without a buffer; the IR drop (2.17% against 1.4%). A row band under the partitions, which would take the hold buffers and the port buffers, is the next means for the lane ports. The ECO's swaps are applied in a session of their own, because extraction drops the router's patches from the database it runs on (S35 on T47 failed lvs on 6 such patches).
- Weaknesses found and not mended: a transmit reset that falls as the framer selects the last word of a data flit keeps the flit in staging and sends it after training, yet sets `LINK_FAULT`, probably because the framer's write stage already holds that word's data-end tag, which was not confirmed (seen in the bench's sweep on both RTLs, not covered by a check; a false fault, no loss); the bench's lone-flit check of run latency and the twice-rate check of run crc_error depend on the exact cycle of the runs' earlier events, and fail on the RTL before commit b493dc4 when those events move by one to fifteen cycles (some of those shifts show two flits broken after idle words at the twice rate, which has not been traced).
- A weakness of the lane crossing, found by a probe of the bench and not mended: a lane whose phase creeps early past its elastic buffer's margin loses a word with no lane error, because the write side refuses the word while the read side still sees 4 words and the lane error needs 5 (specification, section 5.1). The receiver then finds the slip only through four CRC errors in a row, and the fault is set when the broken flits carry data. Run max_skew checks the fast case alone (two words at 0.2 ns per cycle), in which the lane error comes first and no CRC error is counted. In the probe, the max_skew run's lane model from 40 random starts (bench edits that were not committed) raised the lane error first in 40 starts at 0.1 ns per cycle, 39 at 0.05 ns, and 2 at 0.025 and 0.0125 ns per cycle.
- Weaknesses of the bench checks of commit eae0d4b: run rx_reset carries its own `+verilator+rand+reset+2 +verilator+seed+4`, and Verilator takes the last such argument, so sign-off's gatesim and mutant runs of rx_reset all start from that one random state and lose their all-ones start there; the seed exposes 16 crossings, each of which fails the RTL before commit 9614d18 with about even odds, so a change in the number of flops could draw other start values that still catch it with near certainty but not surely; after every reset fall the retrain watch skips one `tx_data` sample, so a word sent inside a pulse shorter than 1 ns is not checked to be fill; and the rule that the selector leaves an untrained link alone is checked only on the links with late lane clocks, since a stopped transmit clock shows no `tx_data`.
- `core_clk` insertion misses 600 ps (898.8 ps at SS in T48, 857.2 ps in T42), and the skew across the hierarchy misses 100 ps (145.6 ps at SS): the routed spine reaches the partition pins far later than the budget's 290 ps (specification, section 10.1), and the partition's own tree adds about 260 to 350 ps. T44's 995.2 ps and 265.4 ps of hierarchy skew came from the rounds' region rebalance, which measured a 20 ps step against a true 25 to 29 ps and chased the region that overshot (run record T46, section 2); commits b4006c1 and 8c5abe7 mend it. T48 still lies 41.6 ps later than T42, because the global-route pass raised four regions to a region whose first buffer is split only in the `func` round.
- The top's M6 straps cover some reserved M6 positions in the channels between partitions (integration notes, section 5).
- The scan shift flush is a zero-delay simulation; it checks the chains' connection and order, and hold on the scan paths is left to the timing checks.
- A whole `make signoff` has not been run in one piece. The stages that it runs took, at 12 threads: 44 min from an empty build folder to the partition's views (P19); for the top, about 13 min from synthesis to the clock stage (T45), 1 h 41 min from the routing stage to the final stage (T46, beside CI), and 5 min for the threshold ECO and the final stage (T48); 40 min for the partition's sign-off at `-j 3` (S33) and about 37 min for the top's at `-j 11` (S36), with the reports beside them.

## Tools

The project builds from its own checkout with these installed tools:

- OpenROAD (with OpenSTA) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, read in place
- Yosys with `read_slang`
- Verilator and Icarus Verilog
- KLayout with its Python module (`$PYTHON_EXE`)
- Python 3 (standard library only)
- rumur (Debian package), for `make model`
- `signoff`, the project's sign-off. Only SIGNOFF PASS at every level is signed off.

## Test

```
make test
```

This is the CI entry point (`.ci/run` calls it). It runs the reference model's tests, the structural check of the crossings' core-side resets (`make check-resets`), the testbench with coverage and mutants at both levels, the flow through global placement of `ilb_link` with its constraint and floorplan checks, and signoff's early checks at both levels.

Other targets:

| Target | What it does |
|---|---|
| `make model` | both Murphi models (outside CI) |
| `make check-resets` | the structural check that no register with an asynchronous set or clear, no latch and no input port other than `scan_mode` and `scan_en` reaches a crossing's core-side reset (Yosys on the RTL of both levels, about 6 s) |
| `make place`, `cts`, `route`, `final` | both levels stage by stage, each stage redone when its inputs' content changes |
| `make views` | the partition's LEF, one Liberty view per corner with both modes' arcs (which the top reads) and one per corner with `shift`'s alone (for the hand-off), each in a session of its own |
| `make signoff` | every level to GDS, `signoff run --record` at both levels, then `make reports` |
| `make reports` | the project's own scripts on both final databases: flat timing, Gray buses, clocks, SLVT share, utilization, summed IR drop, the four-state check on the RTL and on both final netlists, the scan shift flush through both final databases and the reserved M6 tracks |
| `make handoff` | from the final databases as they stand: GDS, netlists with and without supply pins, the block's LEF with the reserved tracks open, Liberty of the block per corner and mode, SPEF and resolved SDC of both levels, PHY black boxes and interface models, the south-edge pin table, and a manifest with checksums |
| `make congestion-map` | a picture of track usage per 5 um tile and layer, drawn from each level's global-route guides |
| `make LEVEL.eco` | the repair rounds on the routed database (`func`, `shift`, the `shift` hold round, then `func` again) and a full detailed route of the last round's database from its guides, part of the chain to the final stage; the partition's rounds route the nets that they change, the top's leave them to the full route and time them on global routes merged into the extraction (`ECO_ROUTE=guides`, `ECO_MODE=merge`) |
