# Kerikeri-ILB

Kerikeri-ILB is the multi-link interleave bridge between a GPU compute die's fabric and eight links to its I/O die, in ASAP7 at 1.0 GHz. It spreads two 256-bit flits per core cycle over eight four-lane link partitions (`ilb_link`, hardened once and placed eight times) and puts each of eight ordering domains back in order on receive, through resequencers held in eight SRAMs.

![kerikeri_ilb routed](doc/images/kerikeri_ilb.png)

The picture shows the whole block routed (run T10, 1,211 x 164 um): the eight link partitions along the south edge, the two groups of four SRAMs at the north edge of the central strip, and the strip's own logic between them. It is the final stage's picture of the merged GDS.

**The design is not signed off.** Both levels are routed to GDS at full size and have had a whole `signoff` run: both are OPEN (runs S1 and S3), with every miss listed in `signoff/pending`; the status and the open items are listed below.

## Targets and results

The table gives every target of the specification with the best figure measured so far and the run that made it. Figures marked *flow* are the flow's own estimates before extraction, not sign-off figures. Run records are in `runs/` (index: `runs/index.rst`). The RTL figures are from commit 19db615, the last RTL change.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress throughput, sustained workload | 1995 flits per 1,000 cycles or more | 2000 | signoff bench, commit 19db615 |
| Egress throughput, sustained workload | 1995 flits per 1,000 cycles or more | 1998 | same |
| Uncontended latency, last word out of deskew to `outP_valid` | 12 cycles or less | 8 to 10 (lower and upper bound of the method) | testbench run latency, same |
| No flit lost or reordered, drifting phase, skew up to depth less one word | all runs | 12 of 12 runs pass | signoff bench, same |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants, same |
| Line and branch coverage, top | 90% each | 99.0% lines, 97.9% branches | signoff coverage, same |
| Line and branch coverage, partition | 90% each | 97.8% lines, 96.2% branches | signoff coverage, same |
| Partition cells (`ilb_link`) | planned 21,000, ceiling 42,000 | 23,266 at `DESKEW_DEPTH` 6 | P4 synthesis |
| Top cells of its own (`kerikeri_ilb`) | planned 19,000, ceiling 38,000 | 33,747 | T7 synthesis |
| Setup, `func`, SS, partition | 0 ps or better | -11.1 ps, 4 endpoints, 32.7 ps in all (misses) | signoff S1 on P5 |
| Hold, `func`, FF, partition | 0 ps or better | +3.3 ps | signoff S1 on P5 |
| Hold, `shift`, partition | 0 ps or better | -184 ps at SS on 85 cross-tree paths into synchronizers and deskew slots, -64 ps output hold on `tx_data` (misses) | signoff S1 on P5 |
| Setup, `shift`, partition | 0 ps or better | +867 ps at SS | signoff S1 on P5 |
| Detailed routing, partition | no violation | 6 rule violations in signoff, one of them an M3 short, all but one in one spot of the receive queue (misses) | signoff S1 on P5 |
| Reserved M6 tracks, partition GDS | every third track free | 376 tracks, none used | check_reserved_tracks on P5's GDS |
| Setup, `func`, SS, top | 0 ps or better | -33.7 ps (*flow*, after the clock tree); -1,113.7 ps routed and extracted (misses) | T7; signoff S2 on T10 |
| Hold, `func`, FF, top | 0 ps or better | -19.4 ps (*flow*, after the clock tree); -339.6 ps routed and extracted (misses) | T7; signoff S2 on T10 |
| Setup, `func`, SS, top, on global-route parasitics | 0 ps or better | -732.8 ps after the routing stage's repair (*flow*; the routed clock network and long central nets, see the record) | T8 |
| Setup and hold, both modes, both levels flat, extracted | 0 ps or better | setup -1,113.7 ps (`func`, SS) and -39.6 ps (`shift`, SS); hold -547.1 ps (`func`, FF) and -1,508.8 ps (`shift`, SS) (misses) | flat timing on P5 and T10 |
| Hold at FF on every `rx_data` input, flat (R10) | 0 ps or better | +13.1 ps worst of 512 bits | flat timing on P5 and T10 |
| `core_clk` insertion to any flop | 600 ps or less | partition's own tree 307 to 347 ps at SS (*flow*, P5); up to 1,232.8 ps at SS through both levels, routed (misses) | P4; clock report on P5 and T10 |
| `core_clk` skew inside a partition | 80 ps or less | 42.2 ps at SS, 35.0 ps at FF in every instance | clock report on P5 and T10 |
| `core_clk` skew across the hierarchy | 100 ps or less | 584.8 ps at SS, 507.4 ps at FF (misses: the routed spine's west branch and the top's register tree) | clock report on P5 and T10 |
| `rx_clk` and `tx_clk` insertion | 350 ps or less | 130.8 ps at SS or less in every instance | clock report on P5 and T10 |
| `rx_clk` and `tx_clk` skew | 80 ps or less | 12.8 ps or less | clock report on P5 and T10 |
| Global route of the top with no overflow (R8) | 0 | 0 on M2 to M7 (congestion map in the record) | T8 to T10 |
| Detailed routing, top | no violation | 3,180 router violations after two passes, 150 shorts in the GDS (misses) | T10; signoff S2 |
| Gray bus delay to first synchronizer, SS and FF | 500 ps or less | 254.8 ps worst, ten buses in every instance | Gray report on P5 and T10 |
| Gray bus bit spread, SS and FF | 100 ps or less | lane buffers 71.6 ps or less; transmit FIFO 113.2 ps (`rd_gray`) and 108.2 ps (`wr_gray`) at SS (misses) | Gray report on P5 and T10 |
| SLVT share of cells | 25% or less | 0.3% partition, 0.6% top, 0.3% overall | vt_share on P5 and T10 |
| Static IR drop per rail, partition plus top | 2% (0.6% + 1.4%) | partition 0.40% (2.8 mV); top 6.24% on VDD and 5.76% on VSS (misses) | signoff S1 on P5, S2 on T10 |
| Starting utilization | 54% partition, 52% top (within 1 point) | 54.2%; 50.5% top (misses: the core height is snapped up to 8.64 um); final 64.2% and 51.5% | utilization on P5 and T10 |
| Sign-off logic checks before routing | pass | partition: size, structure, crossings, equiv, rtl, gatesim, placement, grid pass; top: size, structure, crossings, equiv, rtl, gatesim, placement, macros, grid pass | `signoff run --only ... -D stage=4_cts` on the P4 and T7 clock-stage databases |
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass; routing, lvs (the one short), slack and electrical (38 slews over 320 ps) open, listed in `signoff/pending` | signoff S1 on P5 (`runs/signoff.csv`) |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass; routing (2,810 violations), lvs (150 shorts), drc (438), slack, clocks, electrical and ir (6.24%) open, each listed in `signoff/pending`, and levels open on the partition's OPEN run. Run S2, before the misses were listed, read FAIL on the same checks | signoff S3 and S2 on T10 (`runs/signoff.csv`) |
| Scan chains flushed in `shift` | every chain | 4 chains of 2,445 to 2,446 flops per partition and 8 chains of 10,690 through the top, all pass on the routed netlists | scan shift on P5 and T10 |
| Reserved M6 tracks kept free over each partition, top GDS | every third track | 376 tracks over each of the 8 instances, none used | check_reserved_tracks on T10's GDS |

## Status

Closed: the specification and the port and register specification in `doc/`, the review table (findings R1 to R10 of the plan review and the five cases of the second review), the reference model and the two Murphi models, the full RTL of both levels (the partition placed eight times without parameter override), the self-checking testbench with twelve runs, constraints for both modes, scan insertion with chains stitched on the clock tree leaf by leaf, clock trees at both levels with a `core_clk` spine to the partitions, the Tcl flow through routing, both levels routed to GDS at full size (runs P5 and T10) with a whole sign-off run each (S1, and S2 and S3) and the project's reports on both final databases, coverage at both levels, CI, and placed timing of both levels within 50 ps of the period (partition +14.3 ps and top -33.7 ps after the clock tree).

RTL freeze: the RTL of both levels is frozen at commit 19db615. From here on an RTL change needs a reason from a report, a review or a failing test.

Open:

- The partition's whole sign-off (run S1 on P5) is OPEN, with four checks listed in `signoff/pending`: routing and lvs (one M3 short and five spacing violations among the receive queue's gated-clock roots), slack (setup -11.1 ps in `func` at SS; in `shift`, hold misses on the lane-to-core paths and the `tx_data` outputs, because `scan_clk` reaches the lane and core trees about 250 ps apart and the flow repairs hold in `func` only) and electrical (38 slews over 320 ps). A repair round on the routed database (`flow/lib/eco.tcl`, `make LEVEL.eco`) computes the fixes, but the detailed router does not yet finish over the existing wires, so the round stands outside the chain to the final stage.
- The top's first full pass (run T10, sign-off runs S2 and S3) is routed to GDS with no repair after its clock stage and two detailed-router passes, and its sign-off is OPEN on routing, drc, lvs (150 shorts), slack, electrical, clocks and ir, each listed in `signoff/pending` with its figure. Its causes, found in the run record: the routed `core_clk` spine's west branch detours (a clock-stage repair buffer drives 80 fF of spine wire, 379 ps), so `u_link_0` to `u_link_3` see the clock about 350 ps after `u_link_4` to `u_link_7`; the top's register tree spreads 360 ps; the resequencers' one-cycle nets cross the strip (setup -1,113.7 ps at SS); the detailed router leaves 3,180 violations around the SRAMs after two passes; and the top's grid drops 6.2% (R9). A denser placement (run T11) was tried and rejected: the global route overflowed and read -1,998.8 ps.
- `core_clk` insertion misses 600 ps: the partition's own tree takes 285 to 359 ps at SS, the scan clock muxes of both levels about 120 ps, and the spine three BUFx12f levels (runs T5 to T7); on the routed top (run T10) the latest register sees 1,232.8 ps at SS.
- The top's starting utilization is 50.5% against 52% (within 1 point): the floorplan snaps the core height up to 8.64 um.
- The project's own reports ran on both final databases (`make reports` on P5 and T10): the four-state check, SLVT share, the scan shift flush of both levels and the reserved tracks on both GDS files pass; flat timing, the clock report, the Gray report (transmit FIFO pointer spread 113.2 ps against 100) and utilization (the start figure) fail, and the summed IR drop fails with the top's 6.24%, each listed in `signoff/pending`.
- `signoff` takes one Liberty view per corner for a hardened block, not one per mode, so the top's `shift` mode sees each partition through its functional view, in which the scan ports are not on `scan_clk`. The project's flat timing, with both netlists, times `shift` across the hierarchy and stands in for the top's `shift` figures through the partitions (run S2's output hold of -802.5 ps on `tx_data` is read through the functional views; flat timing also misses `shift` hold, -1,508.8 ps, since the flow repairs no `shift` hold).
- One mutant survives in control logic (a transmit crossing's core-side reset synchronizer stuck released). It only moves, by two cycles, the moment at which the core side enters reset, which the specification does not fix.
- A two-die test with staggered resets (second review, case 1) is not built: the testbench loops each link back to the same die.
- The four-state check elaborates the RTL with Yosys before Icarus, because Icarus 13 refuses the selector's constant selects in `always_comb` blocks.
- An abstract and timing views of the whole block, and a black-box model for the PHY side, are not built.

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

This is the CI entry point (`.ci/run` calls it). It runs the reference model's tests, the testbench and the mutants check at the top, the partition's bench, the flow through global placement of `ilb_link` with its constraint and floorplan checks, and signoff's early checks at both levels.

Other targets:

| Target | What it does |
|---|---|
| `make model` | both Murphi models (outside CI) |
| `make place`, `cts`, `route`, `final` | both levels stage by stage, each stage redone when its inputs' content changes |
| `make views` | the partition's LEF and one Liberty view per corner and mode, each corner in a session of its own |
| `make signoff` | every level to GDS, `signoff run --record` at both levels, then `make reports` |
| `make reports` | the project's own scripts on both final databases: flat timing, Gray buses, clocks, SLVT share, utilization, summed IR drop, the four-state check, the scan shift flush and the reserved M6 tracks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels with a manifest |
| `make congestion-map` | a picture of track usage per 5 um tile and layer, drawn from each level's global-route guides |
| `make LEVEL.eco` | a repair round on the routed database, one session per mode; not yet in the chain to the final stage (run record S1) |
