# Kerikeri-ILB

Kerikeri-ILB is the multi-link interleave bridge between a GPU compute die's fabric and eight links to its I/O die, in ASAP7 at 1.0 GHz. It spreads two 256-bit flits per core cycle over eight four-lane link partitions (`ilb_link`, hardened once and placed eight times) and puts each of eight ordering domains back in order on receive, through resequencers held in eight SRAMs.

![kerikeri_ilb routed](doc/images/kerikeri_ilb.png)

The picture shows the whole block routed (run T41's final stage on the current RTL, after its four repair rounds and the full route of the last, 1,211 x 160 um): the eight link partitions along the south edge, the two groups of four SRAMs at the north edge of the strip 250 um out from its centre, and the strip's own logic between them. It is the final stage's picture of the merged GDS.

**The design is not signed off.** The partition is: run P14 (commit e270f60), built from an empty folder with its last repair round routed again in full, reads SIGNOFF PASS in its whole sign-off S23 (run record P14). The top is not: run T41 (flow of commit da06503) rebuilt it from an empty folder on P14, with repair rounds that leave their changed nets to one full route after the last round, and its whole sign-off S25 reads SIGNOFF OPEN (not signed off): 25 checks pass, routing, drc, lvs and levels among them, and slack (setup -50.2 ps, hold -26.9 ps at FF in `func`, -73.3 ps in `shift` at the partitions' `rx_data` inputs), clocks (port skew 50.9 ps at FF), electrical (35 slews, 1,064 lane ports without a buffer) and ir (2.13%) open (run record T41). Every miss is listed in `signoff/pending`.

## Targets and results

The table gives every target of the specification with the best figure measured so far, the run that made it and the commit of that run. Figures marked *flow* are the flow's own estimates before extraction, not sign-off figures. Figures that rest on the SRAM's typical-only timing view are estimates. Run records are in `runs/` (index: `runs/index.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput, sustained workload | 1995 flits per 1,000 cycles or more | 2000 | signoff bench, 344b29d |
| Egress throughput, sustained workload | 1995 flits per 1,000 cycles or more | 1998 | same |
| Uncontended latency, last word out of deskew to `outP_valid` | 12 cycles or less | 8 to 10 (lower and upper bound of the method) | testbench run latency, 19db615 |
| No flit lost or reordered, drifting phase, skew up to depth less one word | all runs | 12 of 12 runs pass (tx_reset failed before the framer's change) | signoff bench, 344b29d |
| Two dies joined link to link, staggered resets, one link reset on both dies | no flit lost or reordered | passes (extra bench `kerikeri_ilb_two_die_tb`, run in coverage and mutants) | two_die, ec06e0d |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (the former control survivor caught by run tx_reset_idle) | signoff mutants, 344b29d |
| Line and branch coverage, top | 90% each | 99.1% lines, 98.2% branches (97.9% of branches by the design's own bench alone) | signoff coverage, 344b29d |
| Line and branch coverage, partition | 90% each | 97.8% lines, 96.2% branches | signoff coverage S6 on P8, 78e5b51 |
| Partition cells (`ilb_link`) | planned 21,000, ceiling 42,000 | 23,366 at `DESKEW_DEPTH` 6 | P6 synthesis, d111f70 |
| Top cells of its own (`kerikeri_ilb`) | planned 19,000, ceiling 38,000 | 33,899 | synthesis at 344b29d |
| Die area, partition | 10,320 um2 or less | 10,148.6 um2 (140.136 x 72.42 um) | P6 floorplan, d111f70 |
| Die area, top | 197,100 um2 or less | 194,271 um2 (1,211.3 x 160.4 um); T10 had 198,852 | T12 to T15 floorplans, 0d8aa66 and later |
| Starting utilization | 54% partition, 52% top (within 1 point) | 54.2%; top 51.9% (53.2% at the final stage) | utilization report on T41 and P14 |
| Setup, `func`, SS, partition | 0 ps or better | +3.4 ps (S9 on P10: +8.7 ps, before the full route of the last round) | signoff S23 on P14, e270f60 |
| Hold, `func`, FF, partition | 0 ps or better | +4.9 ps (SS +14.2 ps, TT +9.8 ps) | signoff S23 on P14, e270f60 |
| Hold, `shift`, partition | 0 ps or better | +2.8 ps at FF, +8.9 ps at TT, +14.2 ps at SS | signoff S23 on P14, e270f60 |
| Setup, `shift`, partition | 0 ps or better | +4,798.1 ps at SS | signoff S23 on P14, e270f60 |
| Detailed routing, partition | no violation | none: 0 rule violations, shorts or opens, and drc clean in the windows drawn, after the last repair round is routed again in full; S9 on P10 read 168 rule violations and 50 deck violations from the rounds' own routing | signoff S23 on P14, e270f60 |
| Reserved M6 tracks, partition GDS | every third track free | 376 tracks, none used | check_reserved_tracks on P5 |
| Setup, `func`, SS, top | 0 ps or better | -50.2 ps (59 endpoints, the selector's dispatch to order registers); output setup -5.8 ps; S21 on T38: -69.1 ps; S20 on T37: -70.5 ps; T10 on the older RTL: -1,113.7 ps (misses) | signoff S24 on T41, da06503 |
| Hold, `func`, FF, top | 0 ps or better | -26.9 ps (68 endpoints, the worst a scan input into a chain head in a later register region), -9.8 ps at TT; S21 on T38: -7.2 ps; S16 before any round: -137.7 ps (misses) | signoff S24 on T41, da06503 |
| Hold, `shift`, top | 0 ps or better | -73.3 ps at SS, -63.2 ps at FF on the partitions' `rx_data` inputs (392 endpoints at SS), which run from the die's edge into the partitions with no row for a hold buffer; S21 on T38: -118.0 ps; -691.5 ps before the rounds (S16) (misses) | signoff S24 on T41, da06503 |
| Setup and hold, both modes, both levels flat, extracted | 0 ps or better | setup -85.6 ps (`func`, SS); hold -63.7 ps (`func`, SS), -72.8 ps (`func`, FF), -57.2 ps (`shift`, SS), -59.8 ps (`shift`, FF) (misses); T37 with P12: -58.5, -41.6, -26.3 and -81.2 ps; T10: -1,113.7 ps and -1,508.8 ps | flat timing on T41 and P14 |
| Hold at FF on every `rx_data` input, flat (R10) | 0 ps or better | +31.4 ps worst of 512 bits | flat timing on T41 and P14 |
| `core_clk` insertion to any flop | 600 ps or less | up to 914.9 ps at SS, flat and routed (top registers 850.9 to 914.9 ps, partitions 731.1 to 847.7 ps, on T41 and P14; T37 with P12: up to 904.9 ps; routed partition pins 410.6 to 499.0 ps against a budget of about 290 ps, specification, section 10.1); T10: 1,232.8 ps (misses) | clock report on T37 and P12 |
| `core_clk` skew inside a partition | 80 ps or less | 49.5 ps at SS, 31.0 ps at FF in every instance | clock report on T41 and P14 |
| `core_clk` skew across the hierarchy | 100 ps or less | 183.8 ps at SS, 146.1 ps at FF, routed and flat (T37 with P12: 184.5 and 148.2 ps); T10: 584.8 ps (misses) | clock report on T41 and P14 |
| `rx_clk` and `tx_clk` insertion | 350 ps or less | 123.6 ps at SS or less in every instance | clock report on T41 and P14 |
| `rx_clk` and `tx_clk` skew | 80 ps or less | 12.5 ps or less | clock report on T41 and P14 |
| Global route of the top with no overflow (R8) | 0 | 0 in T19 to T22 with the SRAM groups out of the centre, in 2 to 4 minutes (T14: 0 in 53 minutes; T15: 47) | T22, 4ffee10; T14, 127bfeb |
| Detailed routing, top | no violation | none: 0 rule violations, shorts or opens, drc clean in the 415 windows drawn and lvs clean, after the full route of the last round; S20 on T37 (the rounds' own routing): 1,514 | signoff S24 and S25 on T41, da06503 |
| Gray bus delay to first synchronizer, SS and FF | 500 ps or less | 328.4 ps worst, in every instance | Gray report on T41 and P14 |
| Gray bus bit spread, SS and FF | 100 ps or less | 51.8 ps at SS, 24.5 ps at FF worst (T10 on P5: 113.2 ps) | Gray report on T41 and P14 |
| SLVT share of cells | 25% or less | 0.2% partition, 0.6% top, 0.2% overall | vt_share on T41 and P14 |
| Static IR drop per rail, partition plus top | 2% (0.6% + 1.4%) | partition 0.40% and 0.41%; top 2.13% on VDD (at u_link_4) and 1.79% on VSS; sums 2.53% and 2.20% (misses); S21 on T38: top 1.80% and 1.91% at the central clock roots; T22's grid: 2.73% and 3.12% | signoff S23 on P14; S25 on T41, da06503; IR sum report |
| Whole sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**: 27 checks pass, none open (S22 on the same database failed only on the two pending rows that its pass made stale, which were removed) | signoff S23 on P14, e270f60 (`runs/signoff.csv`) |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 25 checks pass, routing, drc, lvs and levels among them; slack, clocks, electrical and ir open (S24 failed routing, drc and lvs only on the pending rows that their pass made stale) | signoff S25 on T41 (`runs/signoff.csv`), da06503; S24 |
| Scan chains flushed in `shift` | every chain | 4 chains of 2,445 to 2,446 flops per partition and 8 chains of 10,690 through the top, all pass | scan shift on P5 and T10 |
| Reserved M6 tracks kept free over each partition, top GDS | every third track | 3,402 spans over the 8 instances, none used | check_reserved_tracks on T41 and P14 |
| Reserved M6 tracks open in the block's LEF | every third track over each partition | 376 over each of the 8 instances, open (the check fails on the fully blocked abstract) | `make handoff` on T10, b1fc2fb |

## Status

Closed: the specification, the port and register specification and the integration notes in `doc/`, the review table (R1 to R10 of the plan review, the five cases of the second review, K1 to K13 of the review of the top's changed clock plan), the reference model and the two Murphi models, the full RTL of both levels, the self-checking testbench with twelve runs and a second top of two bridges joined link to link, constraints for both modes, scan chains stitched on the clock tree, clock trees at both levels, the Tcl flow through routing, both levels routed to GDS at full size (P5 and T10) with a whole sign-off run each (S1, S2 and S3), the partition rebuilt on the current RTL with the repair round in its chain (P6 and P7, sign-off S4 and S5), the lane pins placed by a fixed rule (integration notes, section 6), the project's reports on both final databases, coverage at both levels, CI, the hand-off views (`make handoff`: GDS, netlists, the block's LEF with the reserved tracks open, the block's Liberty per corner and mode, SPEF, resolved SDC, the PHY black boxes and interface models, and the south-edge pin table), and the outline goals at both levels.

RTL freeze: the RTL of both levels is frozen at commit 19db615. An RTL change needs a reason from a report, a review or a failing test. Three were made since. At commit 0241515 the framer's staging pop is held off by its reset (failing run tx_reset). The register read path is now a `core_clk` pipeline of two stages behind core copies of the request fields, because the T8, T10 and T12 records show the read mux behind the `reg_clk` address register among the top's worst setup paths under its 1 ns bound (-543.2 ps routed in T10, -1,816.3 ps and -1,085.2 ps at global route in T12 and T13). An access takes two more `core_clk` cycles, and `reg_ack` still rises on the third `reg_clk` edge after the request is sampled. At commit cd4a9f9 the partitions' `scan_clk` pins are fed from the top's `core_clock` (behind its clock mux) through a `scan_mode` gate, held low in `func`, in place of the `scan_clk` port: with views of both modes, sign-off S8 found the partitions' `scan_clk` pins reached 69 to 773 ps after the port against about 964 ps at the top's registers (run record T23, section 4), and the partition's bench check then found the ungated pin toggling at 1 ns against its 10 ns. The clock stage puts one copy of the gate beside each partition on its spine leaf (specification, sections 2.3 and 10.1; review rows S1 to S10). T26 built the top on it as far as the detailed router's fourth pass, and no routed database on it remains (run record T26).

Open:

- The partition is signed off: run P14 routes its last repair round's database again in full from its guides (`flow/lib/reroute.tcl`, as the top did in T38), which removed the 168 rule violations and 50 deck violations that the rounds' own routing had left (S9 on P10), and sign-off S23 reads SIGNOFF PASS with timing met in both modes at every corner (run record P14).
- The top (run T41, run record T41) was rebuilt from an empty build folder on P14 with the flow of commit da06503. Its four repair rounds no longer route: each leaves the nets that it changed with their global routes, a session before each later round merges their global-route estimates into the extraction of the rest, and one full detailed route from the guides follows the last round (it ended with no violation in six passes). On T37's chain, with a detailed route in every round, the rounds took 3 h 7 min and left sign-off 1,514 routing violations; on T41's they took about 20 min and left none. What remains: setup -50.2 ps in `func` at SS; hold -26.9 ps at FF in `func`, mostly scan inputs into chain heads in register regions clocked about 90 ps after the register that their budget is counted from; the `shift` hold at the partitions' `rx_data` inputs (-73.3 ps at SS), which have no row between port and pin for a buffer (a row band under the partitions, which would also take the 1,064 port buffers, is the next means); 35 slews over the limit, which the guides-only rounds repair on estimates; and the IR drop, whose worst node now lies over the partitions.
- `core_clk` insertion misses 600 ps. On T22's global routes a partition pin is reached after 375.0 to 428.0 ps at SS (T14's clock stage: 398.6 ps) against the budget's 290 ps (specification, section 10.1), most of it on the spine root's 600 um net, and the partition's own tree adds 288 to 332 ps, where the budget asks for 65 ps less through a stronger scan clock mux and fewer gated levels. On T30's global routes, with a repeater on each of the spine root's branches, the pins lie at 412.3 to 435.0 ps at SS (run record T29). With head buffers and a buffer above each partition pin (T34) they lie at 356.5 to 380.1 ps (run record T34).
- The top's grid of T22 (an M7 pair over each partition's supply pins) reads 2.73% and 3.12% at the SRAM groups. The committed grid adds a macro grid of M5 to M7 over each SRAM and two rows of extra bumps over each group, which halves the drop there in OpenROAD's analysis of T22's placement. No routed top has been built on it, and its extra bumps stand 16.3 um from the row at y = 132 um, as the single extra pair did; the die's bump rule must allow that.
- The top's flow and sign-off now read partition views of both modes, one corner a session, so the top times `shift` through the partitions (trial S8 on T22 took the `tx_data` shift output hold from -747.7 to -335.4 ps that way; run record T23, section 4). On T26's clock stage the worst `shift` hold, -660 ps with placement estimates, is the top's own: the `access_wdata` registers behind the `reg_clock` tree, whose `scan_clk` leg is far shorter than `core_clock`'s spine. The top's `shift` round now puts a delay chain on that leg's scan input (`flow/kerikeri_ilb/eco.tcl`), as the partition's round does on its lane and transmit legs. Tried only as a probe on T28's clock stage, it took 27 buffers and the worst `shift` hold from -660.1 to -218.9 ps before the round's hold repair (run record T26, section 7); it has not run in a routed round.
- The four-state check runs on the RTL of both levels, which Yosys elaborates before Icarus because Icarus 13 refuses the selector's constant selects in `always_comb` blocks, and on each level's final netlist over cell models that Yosys writes from the kit's Liberty, the top's with the partition's netlist under every instance. The netlist check and the scan shift flush have not yet run on T41 and P14. On a partition built to its final stage with the current flow from an empty folder, both pass (15 s and 65 s), and so does the flush on its `shift` round's database with 51 delay buffers on the lane and transmit legs. The top has not been taken past its clock stage for them: on clock-stage databases (`XCHECK_STAGE=4_cts`, `SCAN_STAGE=4_cts`) both pass at both levels, also with a delay chain on each early tree's `scan_clk` leg, the flush fails on a copy with one chain link cut, and the four-state check fails on one with a control output's driver cut.
- The top's M6 straps cover some reserved M6 positions in the channels between partitions (integration notes, section 5).
- A `make signoff` from a clean checkout took about 7 to 8 hours before (run records T12 and T37). In this session's runs from an empty folder the partition took about 66 min to its views at 6 threads (P14), the top 45 min to its routed database and 52 min from there to its final stage at 12 threads (T41), and the top's sign-off about 40 min at `-j 14` (S24): under 4 h together, with the stages run by `make` as in `make signoff` but at those thread and job counts, not in one `make signoff` run.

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
| `make views` | the partition's LEF, one Liberty view per corner with both modes' arcs (which the top reads) and one per corner with `shift`'s alone (for the hand-off), each in a session of its own |
| `make signoff` | every level to GDS, `signoff run --record` at both levels, then `make reports` |
| `make reports` | the project's own scripts on both final databases: flat timing, Gray buses, clocks, SLVT share, utilization, summed IR drop, the four-state check on the RTL and on both final netlists, the scan shift flush through both final databases and the reserved M6 tracks |
| `make handoff` | from the final databases as they stand: GDS, netlists with and without supply pins, the block's LEF with the reserved tracks open, Liberty of the block per corner and mode, SPEF and resolved SDC of both levels, PHY black boxes and interface models, the south-edge pin table, and a manifest with checksums |
| `make congestion-map` | a picture of track usage per 5 um tile and layer, drawn from each level's global-route guides |
| `make LEVEL.eco` | the repair rounds on the routed database (`func`, `shift`, the `shift` hold round, then `func` again) and a full detailed route of the last round's database from its guides, part of the chain to the final stage; the partition's rounds route the nets that they change, the top's leave them to the full route and time them on global routes merged into the extraction (`ECO_ROUTE=guides`, `ECO_MODE=merge`) |
