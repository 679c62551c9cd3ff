# Kerikeri-ILB

Kerikeri-ILB is the multi-link interleave bridge between a GPU compute die's fabric and eight links to its I/O die, in ASAP7 at 1.0 GHz. It spreads two 256-bit flits per core cycle over eight four-lane link partitions (`ilb_link`, hardened once and placed eight times) and puts each of eight ordering domains back in order on receive, through resequencers held in eight SRAMs.

![kerikeri_ilb routed](doc/images/kerikeri_ilb.png)

The picture shows the whole block routed (run T42's final stage on the current RTL, after its four repair rounds and the full route of the last, 1,211 x 160 um): the eight link partitions along the south edge, the two groups of four SRAMs at the north edge of the strip 250 um out from its centre, and the strip's own logic between them. It is the final stage's picture of the merged GDS.

**The design is not signed off.** The partition is: run P16 on the RTL of commit 2ecb811, built from an empty folder, reads SIGNOFF PASS in its whole sign-off S27 (run record P16). The top is not: run T42 rebuilt it from an empty folder on P16, and its whole sign-off S29 reads SIGNOFF OPEN (not signed off): 26 checks pass, routing, drc, lvs, clocks and levels among them, and slack (setup -8.2 ps, hold -7.0 ps at FF in `func`, -136.4 ps in `shift` at the partitions' `rx_data` inputs), electrical (67 slews, 1,064 lane ports without a buffer) and ir (2.14%) open (run record T42). Every miss is listed in `signoff/pending`.

## Targets and results

The table gives every target of the specification with the best figure measured so far, the run that made it and the commit of that run. Figures marked *flow* are the flow's own estimates before extraction, not sign-off figures. Figures that rest on the SRAM's typical-only timing view are estimates. Run records are in `runs/` (index: `runs/index.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput, sustained workload | 1995 flits per 1,000 cycles or more | 2000 | signoff bench, 344b29d |
| Egress throughput, sustained workload | 1995 flits per 1,000 cycles or more | 1998 | same |
| Uncontended latency, last word out of deskew to `outP_valid` | 12 cycles or less | 8 to 10 (lower and upper bound of the method) | testbench run latency, 19db615 |
| No flit lost or reordered, drifting phase, skew up to depth less one word | all runs | 12 of 12 runs pass on the mended RTL, with crc_error, single_link and rx_reset extended by the mends' checks | signoff bench in S27 and S29, a1ba863 |
| Two dies joined link to link, staggered resets, one link reset on both dies, a total lost in a transmit reset, totals kept in staging through training | no flit lost or reordered | runs two_die, window_refresh and staged_total pass (extra bench `kerikeri_ilb_two_die_tb`, run in coverage and mutants); window_refresh and staged_total fail on the RTL before commit 2ecb811 | signoff coverage in S29, a1ba863 |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff mutants in S29 on the RTL of 2ecb811, a1ba863 |
| Mutants caught, partition | 26 of 30, 14 of 20 | 27 of 30, 16 of 20; survivors: the staging queue's full test (never reached, since the selector never sends into a full queue), lane 1's clock inverted and lane 3's crossing reset held released (no difference at the ports) | signoff mutants in S27, a1ba863 |
| Line and branch coverage, top | 90% each | 99.3% lines, 98.8% branches | signoff coverage in S29, a1ba863 |
| Line and branch coverage, partition | 90% each | 98.4% lines, 97.6% branches | signoff coverage in S27, a1ba863 |
| Partition cells (`ilb_link`) | planned 21,000, ceiling 42,000 | 23,398 at `DESKEW_DEPTH` 6 | P16 synthesis, 2ecb811 |
| Top cells of its own (`kerikeri_ilb`) | planned 19,000, ceiling 38,000 | 33,991 | T42 synthesis, 2ecb811 |
| Die area, partition | 10,320 um2 or less | 10,148.6 um2 (140.136 x 72.42 um) | P6 floorplan, d111f70 |
| Die area, top | 197,100 um2 or less | 194,271 um2 (1,211.3 x 160.4 um); T10 had 198,852 | T12 to T15 floorplans, 0d8aa66 and later |
| Starting utilization | 54% partition, 52% top (within 1 point) | 54.2%; top 51.9% (53.2% at the final stage) | utilization report on T42 and P16 |
| Setup, `func`, SS, partition | 0 ps or better | +7.0 ps | signoff S27 on P16, 2ecb811 |
| Hold, `func`, FF, partition | 0 ps or better | +6.4 ps (SS +11.6 ps, TT +9.7 ps) | signoff S27 on P16, 2ecb811 |
| Hold, `shift`, partition | 0 ps or better | +6.4 ps at FF, +9.7 ps at TT, +11.6 ps at SS | signoff S27 on P16, 2ecb811 |
| Setup, `shift`, partition | 0 ps or better | +860.9 ps at SS | signoff S27 on P16, 2ecb811 |
| Detailed routing, partition | no violation | none: 0 rule violations, shorts or opens, drc clean in the windows drawn, lvs clean | signoff S27 on P16, 2ecb811 |
| Reserved M6 tracks, partition GDS | every third track free | 376 tracks, none used | check_reserved_tracks on P5 |
| Setup, `func`, SS, top | 0 ps or better | -8.2 ps (4 endpoints, the register port's `access_address` into `u_registers.link_value_q`); output setup -4.2 ps; S25 on T41: -50.2 ps (misses) | signoff S28 and S29 on T42, 2ecb811 |
| Hold, `func`, FF, top | 0 ps or better | -7.0 ps (6 endpoints, `out1_ready` into `u_resequencer_1.u_egress.count_q`), +10.1 ps at TT, +8.8 ps at SS; S25 on T41: -26.9 ps (misses) | signoff S28 and S29 on T42, 2ecb811 |
| Hold, `shift`, top | 0 ps or better | -136.4 ps at SS, -108.4 ps at TT, -101.3 ps at FF on the partitions' `rx_data` inputs (513 endpoints at SS), which run from the die's edge into the partitions with no row for a hold buffer; S25 on T41: -73.3 ps (misses) | signoff S28 and S29 on T42, 2ecb811 |
| Setup and hold, both modes, both levels flat, extracted | 0 ps or better | setup -18.3 ps (`func`, SS), -11.1 ps (`shift`, SS); hold -12.1 ps (`func`, SS), -15.0 ps (`func`, FF), -64.0 ps (`shift`, SS), -64.7 ps (`shift`, FF) (misses); T41 with P14: setup -85.6 ps, hold down to -72.8 ps | flat timing on T42 and P16 |
| Hold at FF on every `rx_data` input, flat (R10) | 0 ps or better | +35.5 ps worst of 512 bits | flat timing on T42 and P16 |
| `core_clk` insertion to any flop | 600 ps or less | up to 857.2 ps at SS, flat and routed (top registers 799.7 to 857.2 ps, partitions 766.1 to 857.2 ps), 558.6 ps at FF; T41 with P14: 914.9 ps (misses) | clock report on T42 and P16 |
| `core_clk` skew inside a partition | 80 ps or less | 38.9 ps at SS, 28.4 ps at FF in every instance | clock report on T42 and P16 |
| `core_clk` skew across the hierarchy | 100 ps or less | 91.1 ps at SS, 93.2 ps at FF, routed and flat; T41 with P14: 183.8 ps | clock report on T42 and P16 |
| `rx_clk` and `tx_clk` insertion | 350 ps or less | 123.9 ps or less in every instance | clock report on T42 and P16 |
| `rx_clk` and `tx_clk` skew | 80 ps or less | 7.7 ps or less | clock report on T42 and P16 |
| Global route of the top with no overflow (R8) | 0 | 0 in T19 to T22 with the SRAM groups out of the centre, in 2 to 4 minutes (T14: 0 in 53 minutes; T15: 47) | T22, 4ffee10; T14, 127bfeb |
| Detailed routing, top | no violation | none: 0 rule violations, shorts or opens, drc clean in the 415 windows drawn and lvs clean, after the full route of the last round | signoff S28 and S29 on T42, 2ecb811 |
| Gray bus delay to first synchronizer, SS and FF | 500 ps or less | 334.8 ps worst at SS, 163.6 ps at FF | Gray report on T42 and P16 |
| Gray bus bit spread, SS and FF | 100 ps or less | 38.0 ps at SS, 19.9 ps at FF worst | Gray report on T42 and P16 |
| SLVT share of cells | 25% or less | 0.3% partition, 0.5% top, 0.3% overall | vt_share on T42 and P16 |
| Static IR drop per rail, partition plus top | 2% (0.6% + 1.4%) | partition 0.37% and 0.41%; top 2.14% on VDD (at u_link_5) and 1.79% on VSS (at u_link_1); sums 2.52% and 2.21% (misses) | signoff S27 on P16, S29 on T42, 2ecb811; IR sum report |
| Whole sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**: 27 checks pass, none open (S26 on the same database failed only on mutants, 24 of 30, before the bench checks on link 0) | signoff S27 on P16, 2ecb811 (`runs/signoff.csv`) |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 26 checks pass, routing, drc, lvs, clocks, levels, coverage and mutants among them; slack, electrical and ir open (S28 failed only on clocks, whose pending row its pass made stale) | signoff S29 on T42, 2ecb811 (`runs/signoff.csv`) |
| Scan chains flushed in `shift` | every chain | 4 chains of 2,445 to 2,446 flops per partition and 8 chains through the top, all pass on the final databases | scan shift on P16 and T42 |
| No control output unknown after reset, four-state (Icarus) | every control output | RTL and final netlists of both levels pass (top: `in0_ready`, `in1_ready`, `out0_valid`, `out1_valid`, `reg_ack`; partition: 11 one-bit outputs) | four-state check on P16 and T42 |
| Reserved M6 tracks kept free over each partition, top GDS | every third track | 3,402 spans over the 8 instances, none used | check_reserved_tracks on T42 and P16 |
| Reserved M6 tracks open in the block's LEF | every third track over each partition | 376 over each of the 8 instances, open (the check fails on the fully blocked abstract) | `make handoff` on T10, b1fc2fb |

## Status

Closed: the specification, the port and register specification and the integration notes in `doc/`, the review table (R1 to R10 of the plan review, the five cases of the second review, K1 to K13 of the review of the top's changed clock plan), the reference model and the two Murphi models, the full RTL of both levels, the self-checking testbench with twelve runs and a second top of two bridges joined link to link, constraints for both modes, scan chains stitched on the clock tree, clock trees at both levels, the Tcl flow through routing, both levels routed to GDS at full size (P5 and T10) with a whole sign-off run each (S1, S2 and S3), the partition rebuilt on the current RTL with the repair round in its chain (P6 and P7, sign-off S4 and S5), the lane pins placed by a fixed rule (integration notes, section 6), the project's reports on both final databases, coverage at both levels, CI, the hand-off views (`make handoff`: GDS, netlists, the block's LEF with the reserved tracks open, the block's Liberty per corner and mode, SPEF, resolved SDC, the PHY black boxes and interface models, and the south-edge pin table), and the outline goals at both levels.

RTL freeze: the RTL of both levels is frozen at commit 19db615. An RTL change needs a reason from a report, a review or a failing test, and each change since has one. At commit 0241515 the framer's staging pop is held off by its reset (failing run tx_reset). The register read path is a `core_clk` pipeline of two stages behind core copies of the request fields, because the read mux behind the `reg_clk` address register set the top's worst setup paths (run records T8, T10 and T12). At commit cd4a9f9 the partitions' `scan_clk` pins are fed from the top's `core_clock` through a `scan_mode` gate (specification, sections 2.3 and 10.1; run record T23, section 4). At commit 2ecb811 four defects are mended, each with a test that fails on the RTL before it: a window total lost with its credit-only flit in a transmit reset is now sent again, because the selector marks one domain after another pending every 128 cycles (two-die run window_refresh); a flit kept in staging while its link is not sending leaves with window-valid 0, so a total far older than the age bound never reaches the far die (two-die run staged_total); a run of four CRC errors that retrains the receiver sets the fault unless every error after the first reads training (run crc_error); and the core side of every lane, transmit and register-port crossing is asserted through a plain two-flop synchronizer on `core_clk`, so every register behind it sees the reset in the same cycle (`make check-resets`, a structural check of the RTL). Specification sections 2.2, 3.2, 4.1, 4.2, 7.4, 8.1 and 8.3 and Ports and Registers sections 3.6 and 6 describe the result.

Open:

- The partition is signed off: run P16 on the RTL of commit 2ecb811 reads SIGNOFF PASS in sign-off S27, timing met in both modes at every corner, 27 of 30 mutants caught (run record P16).
- The top is not: run T42 on P16 reads SIGNOFF OPEN in sign-off S29 (run record T42). Routing, drc, lvs, clocks, levels, coverage and mutants pass. Open: setup -8.2 ps in `func` at SS (4 endpoints) and output setup -4.2 ps; hold -7.0 ps at FF in `func` (6 endpoints); the `shift` hold at the partitions' `rx_data` inputs (-136.4 ps at SS), which run from the die's edge into the partitions with no row between port and pin for a buffer; 67 slews over the limit, which the guides-only repair rounds repair on estimates, and 1,064 lane ports without a buffer; the IR drop (2.14% against 1.4%), whose worst node lies over the partitions. A row band under the partitions, which would take the hold buffers and the port buffers, is the next means for the lane ports. The last `func` misses are small enough for a scripted ECO on the routed database, which has not been written.
- `core_clk` insertion misses 600 ps (857.2 ps at SS flat): the routed spine reaches the partition pins far later than the budget's 290 ps (specification, section 10.1), and the partition's own tree adds about 310 to 360 ps. Skew across the hierarchy now meets its limit (91.1 ps at SS).
- The top's M6 straps cover some reserved M6 positions in the channels between partitions (integration notes, section 5).
- The scan shift flush is a zero-delay simulation; it checks the chains' connection and order, and hold on the scan paths is left to the timing checks.
- A whole `make signoff` has not been run in one piece. The stages that it runs took, from empty build folders at 6 threads for the partition and 12 for the top: 57 min to the partition's views (P16), 1 h 46 min for the top (T42), 26 min for the partition's sign-off at `-j 3` and 37 min for the top's at `-j 14`, with the reports beside them.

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
