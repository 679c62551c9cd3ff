# Kerikeri-ILB

Kerikeri-ILB is the multi-link interleave bridge between a GPU compute die's fabric and eight links to its I/O die, in ASAP7 at 1.0 GHz. It spreads two 256-bit flits per core cycle over eight four-lane link partitions (`ilb_link`, hardened once and placed eight times) and puts each of eight ordering domains back in order on receive, through resequencers held in eight SRAMs.

![ilb_link routed](doc/images/ilb_link.png)

The picture shows one link partition routed (run P5, 140 x 72 um, metal layers only), drawn by `scripts/layout_picture.py` from its final DEF.

**The design is not signed off.** No level has had a whole `signoff` run yet; the status and the open items are listed below.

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
| Setup, `func`, SS, partition | 0 ps or better | -11.1 ps, 32.7 ps in all (*flow*, extracted after detailed routing) | P5 |
| Hold, `func`, FF, partition | 0 ps or better | +3.3 ps (*flow*, extracted after detailed routing) | P5 |
| Detailed routing, partition | no violation | 14 metal spacing violations left by the router in one spot of the receive queue | P5 |
| Reserved M6 tracks, partition GDS | every third track free | 376 tracks, none used | check_reserved_tracks on P5's GDS |
| Setup, `func`, SS, top | 0 ps or better | -33.7 ps (*flow*, after the clock tree) | T7 |
| Hold, `func`, FF, top | 0 ps or better | -19.4 ps (*flow*, after the clock tree) | T7 |
| Setup, `func`, SS, top, on global-route parasitics | 0 ps or better | -732.8 ps after the routing stage's repair (*flow*; the routed clock network and long central nets, see the record) | T8 |
| Setup and hold, both modes, both levels, extracted | 0 ps or better | not yet run | planned: signoff |
| `core_clk` insertion to any flop | 600 ps or less | partition's own tree 307 to 347 ps at SS (*flow*, P5); about 735 ps mean at the registers of both levels at SS (*flow*, misses) | P4, T6, T7 |
| `core_clk` skew inside a partition | 80 ps or less | 39.4 ps at SS, 32.7 ps at FF (*flow*, extracted) | P5 |
| `core_clk` skew across the hierarchy | 100 ps or less | mean arrival of top and partition registers matched within 1 ps at SS (*flow*); spread not yet measured flat | T7 |
| `rx_clk` and `tx_clk` insertion | 350 ps or less | 99 to 121 ps at SS (*flow*, extracted) | P5 |
| `rx_clk` and `tx_clk` skew | 80 ps or less | 15.0 ps or less (*flow*, extracted) | P5 |
| Global route of the top with no overflow (R8) | 0 | 0 on M2 to M7 | T8 |
| Gray bus delay to first synchronizer, SS and FF | 500 ps or less | not yet run on a routed database | planned: Gray report |
| Gray bus bit spread, SS and FF | 100 ps or less | not yet run on a routed database | planned: Gray report |
| SLVT share of cells | 25% or less | 0.2% partition, 0.5% top, 0.2% overall | vt_share on the P4 and T7 clock-stage databases |
| Static IR drop per rail, partition plus top | 2% (0.6% + 1.4%) | partition 0.40% VDD, 0.32% VSS (ideal supply at its M6 pins); top not yet run | signoff ir on P5 |
| Starting utilization | 54% partition, 52% top (within 1 point) | 54.2%; 50.5% top (misses: the core height is snapped up to 8.64 um) | utilization on P4 and T7 |
| Sign-off logic checks before routing | pass | partition: size, structure, crossings, equiv, rtl, gatesim, placement, grid pass; top: size, structure, crossings, equiv, rtl, gatesim, placement, macros, grid pass | `signoff run --only ... -D stage=4_cts` on the P4 and T7 clock-stage databases |
| Sign-off layout and timing checks, routed partition | pass | parasitics, corners, clocks, constrained, exceptions pass; routing (6 rule violations), slack (setup -11.1 ps in `func` at SS, hold -364 ps in `shift`), electrical (38 slews over) and sdc (shift port delays) fail, listed in `signoff/pending`; drc (36 of 120 windows), power (15.4 mW), ir, placement and grid pass; lvs fails on the routing's one short | `signoff run --only ...` on P5 |
| Scan chains flushed in `shift` | every chain | 4 chains of 2,445 to 2,446 flops per partition, 8 chains of 10,690 at the top, all pass | scan shift on the P4 and T7 clock-stage databases |

## Status

Closed: the specification and the port and register specification in `doc/`, the review table (findings R1 to R10 of the plan review and the five cases of the second review), the reference model and the two Murphi models, the full RTL of both levels (the partition placed eight times without parameter override), the self-checking testbench with twelve runs, constraints for both modes, scan insertion with chains stitched on the clock tree leaf by leaf, clock trees at both levels with a `core_clk` spine to the partitions, the Tcl flow through routing, coverage at both levels, CI, and placed timing of both levels within 50 ps of the period (partition +14.3 ps and top -33.7 ps after the clock tree).

RTL freeze: the RTL of both levels is frozen at commit 19db615. From here on an RTL change needs a reason from a report, a review or a failing test.

Open:

- The whole `signoff` run at both levels, and the top's GDS. The partition's misses found so far are listed in `signoff/pending`: a hold repair in `shift` is missing from the flow, the shift constraints set port delays against the clock source, and the routing, slew and setup misses are for an ECO on the routed database. The partition is routed to GDS with its views written from the final database (run P5), but its detailed router left 14 metal spacing violations (it cleared 12,908 to 14 in four passes and made no progress in three more, so the routing stage now stops after six), and it reads -11.1 ps at SS after extraction. Both are for an ECO on the routed database. The top's global route has no overflow (run T8), but its setup after the routing stage's repair reads -732.8 ps at SS: with routed parasitics the top's `core_clk` network is about 300 ps slower than the clock stage estimated, and some central nets were routed long. Its detailed routing had not finished at landing.
- `core_clk` insertion misses 600 ps: the partition's own tree takes 285 to 359 ps at SS, the scan clock muxes of both levels about 120 ps, and the spine three BUFx12f levels (runs T5 to T7).
- The top's starting utilization is 50.5% against 52% (within 1 point): the floorplan snaps the core height up to 8.64 um.
- The project's own reports (Gray buses, clocks across the hierarchy, summed IR drop, flat timing) need the routed databases. `make reports` runs them.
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
