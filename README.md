# Kerikeri-ILB

Kerikeri-ILB is the multi-link interleave bridge between a GPU compute die's fabric and eight links to its I/O die, in ASAP7 at 1.0 GHz. It spreads two 256-bit flits per core cycle over eight four-lane link partitions (`ilb_link`, hardened once and placed eight times) and puts each of eight ordering domains back in order on receive, through resequencers held in eight SRAMs.

![kerikeri_ilb routed](doc/images/kerikeri_ilb.png)

The picture shows the whole block routed (run T37's final stage on the current RTL, after its four repair rounds, 1,211 x 160 um): the eight link partitions along the south edge, the two groups of four SRAMs at the north edge of the strip 250 um out from its centre, and the strip's own logic between them. It is the final stage's picture of the merged GDS.

**The design is not signed off.** The partition is built on the current RTL and the committed flow (run P10, commit f8ed85f; rebuilt as P11 and P12 with the same figures). Its whole `signoff` run S9 meets timing in both modes at every corner, and stays open on routing (168 rule violations) and drc (50), which have had three attempts (run record P9). The top (T34's routed database, commit e315505's flow) has now run through its four repair rounds and its final stage (run T37, flow of 7ad441f), and its whole sign-off S20 reads SIGNOFF FAIL: 21 checks pass; routing (1,514 rule violations that the rounds' routing left in the strip's centre, listed after the run) and levels (no partition run in this build folder) fail; slack (setup -70.5 ps, hold -5.2 ps at FF in `func`, -118.5 ps in `shift` at the partitions' `rx_data` inputs), clocks, electrical, drc, lvs and ir are open. A full detailed route of the last round's database from its guides (T38) ended with no router violation, and is not yet judged by sign-off. Every miss is listed in `signoff/pending` (run record T37).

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
| Starting utilization | 54% partition, 52% top (within 1 point) | 54.2%; top 51.9% (53.2% at the final stage) | utilization report on T37 and P12 |
| Setup, `func`, SS, partition | 0 ps or better | +3.4 ps (S9 on P10: +8.7 ps, before the full route of the last round) | signoff S23 on P14, e270f60 |
| Hold, `func`, FF, partition | 0 ps or better | +4.9 ps (SS +14.2 ps, TT +9.8 ps) | signoff S23 on P14, e270f60 |
| Hold, `shift`, partition | 0 ps or better | +2.8 ps at FF, +8.9 ps at TT, +14.2 ps at SS | signoff S23 on P14, e270f60 |
| Setup, `shift`, partition | 0 ps or better | +4,798.1 ps at SS | signoff S23 on P14, e270f60 |
| Detailed routing, partition | no violation | none: 0 rule violations, shorts or opens, and drc clean in the windows drawn, after the last repair round is routed again in full; S9 on P10 read 168 rule violations and 50 deck violations from the rounds' own routing | signoff S23 on P14, e270f60 |
| Reserved M6 tracks, partition GDS | every third track free | 376 tracks, none used | check_reserved_tracks on P5 |
| Setup, `func`, SS, top | 0 ps or better | -70.5 ps after the four repair rounds (70 endpoints; the worst a scan chain head on `reg_clk`, where the `shift` round's hold buffers meet the `func` bound of its crossing); output setup met; -58.2 ps before the rounds (S16 on T34); T10 on the older RTL: -1,113.7 ps (misses) | signoff S20 on T37, 7ad441f; S16 on T34, e315505 |
| Hold, `func`, FF, top | 0 ps or better | -5.2 ps after the four repair rounds (1 endpoint); -30.1 ps after the first `func` round (S18); -137.7 ps before the rounds (S16) (misses) | signoff S20 on T37, 7ad441f; S18 on T37; S16 on T34, e315505 |
| Hold, `shift`, top | 0 ps or better | -118.5 ps at SS, -87.9 ps at FF on the partitions' `rx_data` inputs (514 endpoints), which run from the die's edge into the partitions with no row for a hold buffer; -691.5 ps before the rounds (S16) (misses) | signoff S20 on T37, 7ad441f |
| Setup and hold, both modes, both levels flat, extracted | 0 ps or better | setup -58.5 ps (`func`, SS); hold -41.6 ps (`func`, SS), -26.3 ps (`func`, FF), -81.2 ps (`shift`, SS) (misses); T10: -1,113.7 ps and -1,508.8 ps | flat timing on T37 and P12 |
| Hold at FF on every `rx_data` input, flat (R10) | 0 ps or better | +31.6 ps worst of 512 bits | flat timing on T37 and P12 |
| `core_clk` insertion to any flop | 600 ps or less | up to 904.9 ps at SS, flat and routed (top registers 796.5 to 904.9 ps, partitions 720.4 to 858.3 ps; routed partition pins 410.6 to 499.0 ps against a budget of about 290 ps, specification, section 10.1); T10: 1,232.8 ps (misses) | clock report on T37 and P12 |
| `core_clk` skew inside a partition | 80 ps or less | 50.4 ps at SS, 32.5 ps at FF in every instance | clock report on T37 and P12 |
| `core_clk` skew across the hierarchy | 100 ps or less | 184.5 ps at SS, 148.2 ps at FF, routed and flat; T10: 584.8 ps (misses) | clock report on T37 and P12 |
| `rx_clk` and `tx_clk` insertion | 350 ps or less | 123.5 ps at SS or less in every instance | clock report on T37 and P12 |
| `rx_clk` and `tx_clk` skew | 80 ps or less | 12.1 ps or less | clock report on T37 and P12 |
| Global route of the top with no overflow (R8) | 0 | 0 in T19 to T22 with the SRAM groups out of the centre, in 2 to 4 minutes (T14: 0 in 53 minutes; T15: 47) | T22, 4ffee10; T14, 127bfeb |
| Detailed routing, top | no violation | 1,514 rule violations in sign-off (1,130 corner spacing, 52 shorts), all in the strip's centre, left by the repair rounds' routing against held wiring (misses); none before the rounds (S16 on T34); none by the router's count after a full detailed route of the last round's database (T38, not yet signed off) | signoff S20 on T37, 7ad441f; S16 on T34; T38 |
| Gray bus delay to first synchronizer, SS and FF | 500 ps or less | 327.9 ps worst, in every instance | Gray report on T37 and P12 |
| Gray bus bit spread, SS and FF | 100 ps or less | 51.4 ps at SS, 24.8 ps at FF worst (T10 on P5: 113.2 ps) | Gray report on T37 and P12 |
| SLVT share of cells | 25% or less | 0.2% partition, 0.5% top, 0.2% overall | vt_share on T37 and P12 |
| Static IR drop per rail, partition plus top | 2% (0.6% + 1.4%) | partition 0.41%; top 1.80% on VDD and 1.92% on VSS at the central register region's root tree buffer, the first routed top on the committed grid; sums 2.21% and 2.32% (misses); T22's grid: 2.73% and 3.12% | signoff S9 on P10; S20 on T37, 7ad441f |
| Whole sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**: 27 checks pass, none open (S22 on the same database failed only on the two pending rows that its pass made stale, which were removed) | signoff S23 on P14, e270f60 (`runs/signoff.csv`) |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; routing and levels fail; ir, drc, lvs, slack, clocks and electrical open | signoff S20 on T37 (`runs/signoff.csv`), 7ad441f; S3 on T10 |
| Scan chains flushed in `shift` | every chain | 4 chains of 2,445 to 2,446 flops per partition and 8 chains of 10,690 through the top, all pass | scan shift on P5 and T10 |
| Reserved M6 tracks kept free over each partition, top GDS | every third track | 3,402 spans over the 8 instances, none used | check_reserved_tracks on T37 |
| Reserved M6 tracks open in the block's LEF | every third track over each partition | 376 over each of the 8 instances, open (the check fails on the fully blocked abstract) | `make handoff` on T10, b1fc2fb |

## Status

Closed: the specification, the port and register specification and the integration notes in `doc/`, the review table (R1 to R10 of the plan review, the five cases of the second review, K1 to K13 of the review of the top's changed clock plan), the reference model and the two Murphi models, the full RTL of both levels, the self-checking testbench with twelve runs and a second top of two bridges joined link to link, constraints for both modes, scan chains stitched on the clock tree, clock trees at both levels, the Tcl flow through routing, both levels routed to GDS at full size (P5 and T10) with a whole sign-off run each (S1, S2 and S3), the partition rebuilt on the current RTL with the repair round in its chain (P6 and P7, sign-off S4 and S5), the lane pins placed by a fixed rule (integration notes, section 6), the project's reports on both final databases, coverage at both levels, CI, the hand-off views (`make handoff`: GDS, netlists, the block's LEF with the reserved tracks open, the block's Liberty per corner and mode, SPEF, resolved SDC, the PHY black boxes and interface models, and the south-edge pin table), and the outline goals at both levels.

RTL freeze: the RTL of both levels is frozen at commit 19db615. An RTL change needs a reason from a report, a review or a failing test. Three were made since. At commit 0241515 the framer's staging pop is held off by its reset (failing run tx_reset). The register read path is now a `core_clk` pipeline of two stages behind core copies of the request fields, because the T8, T10 and T12 records show the read mux behind the `reg_clk` address register among the top's worst setup paths under its 1 ns bound (-543.2 ps routed in T10, -1,816.3 ps and -1,085.2 ps at global route in T12 and T13). An access takes two more `core_clk` cycles, and `reg_ack` still rises on the third `reg_clk` edge after the request is sampled. At commit cd4a9f9 the partitions' `scan_clk` pins are fed from the top's `core_clock` (behind its clock mux) through a `scan_mode` gate, held low in `func`, in place of the `scan_clk` port: with views of both modes, sign-off S8 found the partitions' `scan_clk` pins reached 69 to 773 ps after the port against about 964 ps at the top's registers (run record T23, section 4), and the partition's bench check then found the ungated pin toggling at 1 ns against its 10 ns. The clock stage puts one copy of the gate beside each partition on its spine leaf (specification, sections 2.3 and 10.1; review rows S1 to S10). T26 built the top on it as far as the detailed router's fourth pass, and no routed database on it remains (run record T26).

Open:

- The partition is signed off: run P14 routes its last repair round's database again in full from its guides (`flow/lib/reroute.tcl`, as the top did in T38), which removed the 168 rule violations and 50 deck violations that the rounds' own routing had left (S9 on P10), and sign-off S23 reads SIGNOFF PASS with timing met in both modes at every corner (run record P14).
- T34 (run record T34), the top on the current RTL and the flow files of commit e315505, routed with no violation. Sign-off S16 on its routing stage: routing clean; before any repair round, setup -58.2 ps at SS (56 endpoints, the SRAM write data), output setup -56.3 ps, hold -137.7 ps at FF (777) and -84.6 ps at SS, `shift` hold -691.5 ps at SS on `access_wdata[1]`, and 153 slew misses, the worst 4.1 ns on the `scan_mode` net of the partitions' scan clock gates, which only the `shift` round repairs (S15 on T32: setup -83.3 ps, hold -183.5 ps). The head buffers and pin buffers put the partition pins at 356.5 to 380.1 ps at SS on the global routes (T30: 412.3 to 435.0 ps). The remaining `func` hold lies between the central register region, reached through 15 balance buffers, and its neighbour, reached through 450 um of spine wire at the default rule: the balance meets at SS and leaves the roots 150 ps apart at FF. Two attempts at it did not land: hanging the central region on a last spine buffer (T35) made it 60 ps late on the global routes, and keeping the spine's double width through the detailed router (T36) took hold at FF to -88.0 ps but left 180 violations of the kit's rectangle-only rule on the spine's wires. A rule the kit allows (double spacing at the default width) and the `func` round, which now balances the regions again on the routed parasitics, are the next means.
- The top's four repair rounds ran through on T34's routed database in 3 h 7 min at 12 threads (run T37): `func` hold at FF from -137.7 to -5.2 ps, `shift` hold from -691.5 to -118.5 ps, setup -70.5 ps. What they leave: the `shift` hold at the partitions' `rx_data` inputs, which have no row between port and pin for a buffer (a row band under the partitions, which would also take the 1,064 port buffers, is the next means); a disagreement between the `func` bound and the `shift` hold on the scan chain heads on `reg_clk`; and 1,514 routing violations in the strip's centre, where each round routes its changed nets against every other net held as fixed wiring. A full detailed route of the last round's database from its guides (T38) ended with none by the router's count.
- `core_clk` insertion misses 600 ps. On T22's global routes a partition pin is reached after 375.0 to 428.0 ps at SS (T14's clock stage: 398.6 ps) against the budget's 290 ps (specification, section 10.1), most of it on the spine root's 600 um net, and the partition's own tree adds 288 to 332 ps, where the budget asks for 65 ps less through a stronger scan clock mux and fewer gated levels. On T30's global routes, with a repeater on each of the spine root's branches, the pins lie at 412.3 to 435.0 ps at SS (run record T29). With head buffers and a buffer above each partition pin (T34) they lie at 356.5 to 380.1 ps (run record T34).
- The top's grid of T22 (an M7 pair over each partition's supply pins) reads 2.73% and 3.12% at the SRAM groups. The committed grid adds a macro grid of M5 to M7 over each SRAM and two rows of extra bumps over each group, which halves the drop there in OpenROAD's analysis of T22's placement. No routed top has been built on it, and its extra bumps stand 16.3 um from the row at y = 132 um, as the single extra pair did; the die's bump rule must allow that.
- The top's flow and sign-off now read partition views of both modes, one corner a session, so the top times `shift` through the partitions (trial S8 on T22 took the `tx_data` shift output hold from -747.7 to -335.4 ps that way; run record T23, section 4). On T26's clock stage the worst `shift` hold, -660 ps with placement estimates, is the top's own: the `access_wdata` registers behind the `reg_clock` tree, whose `scan_clk` leg is far shorter than `core_clock`'s spine. The top's `shift` round now puts a delay chain on that leg's scan input (`flow/kerikeri_ilb/eco.tcl`), as the partition's round does on its lane and transmit legs. Tried only as a probe on T28's clock stage, it took 27 buffers and the worst `shift` hold from -660.1 to -218.9 ps before the round's hold repair (run record T26, section 7); it has not run in a routed round.
- The four-state check elaborates the RTL with Yosys before Icarus, because Icarus 13 refuses the selector's constant selects in `always_comb` blocks.
- The top's M6 straps cover some reserved M6 positions in the channels between partitions (integration notes, section 5).
- A `make signoff` from a clean checkout took about 7 to 8 hours (T12 record, section 6), most of it in the two levels' detailed routes. The partition now takes 1 h 20 min to its views at 6 threads (P12; its repair rounds rerun in P13 gave a database identical bit for bit), and the top 1 h 18 min from synthesis to its routed database at 12 threads (T29, detailed route 47 min, against 2 h 02 min at 6 threads in T25; T34's routing stage 1 h 2 min); the top's four repair rounds, at about two hours each at 6 threads, are what keeps a whole run from one session.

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
| `make reports` | the project's own scripts on both final databases: flat timing, Gray buses, clocks, SLVT share, utilization, summed IR drop, the four-state check, the scan shift flush and the reserved M6 tracks |
| `make handoff` | from the final databases as they stand: GDS, netlists with and without supply pins, the block's LEF with the reserved tracks open, Liberty of the block per corner and mode, SPEF and resolved SDC of both levels, PHY black boxes and interface models, the south-edge pin table, and a manifest with checksums |
| `make congestion-map` | a picture of track usage per 5 um tile and layer, drawn from each level's global-route guides |
| `make LEVEL.eco` | the repair round on the routed database (func, shift, then func again), part of the chain to the final stage |
