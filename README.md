# Kerikeri-ILB

Kerikeri-ILB is the multi-link interleave bridge between a GPU compute die's fabric and eight links to its I/O die, in ASAP7 at 1.0 GHz. It spreads two 256-bit flits per core cycle over eight four-lane link partitions (`ilb_link`, hardened once and placed eight times) and puts each of eight ordering domains back in order on receive, through resequencers held in eight SRAMs.

![ilb_link after clock tree synthesis](doc/images/ilb_link.png)

The picture shows one link partition after its clock trees (run P2, 140 x 72 um, metal layers only), drawn by `scripts/layout_picture.py` from the stage's DEF. No routed layout exists yet.

**The design is not signed off.** No level has had a whole `signoff` run yet; the status and the open items are listed below.

## Targets and results

The table gives every target of the specification with the best figure measured so far and the run that made it. Figures marked *flow* are the flow's own estimates before extraction, not sign-off figures. Run records are in `runs/` (index: `runs/index.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress throughput, sustained workload | 1995 flits per 1,000 cycles or more | 2000 | testbench run workload (signoff bench, commit 2c6e29b) |
| Egress throughput, sustained workload | 1995 flits per 1,000 cycles or more | 1998 | same |
| Uncontended latency, last word out of deskew to `outP_valid` | 12 cycles or less | 8 to 10 (lower and upper bound of the method) | testbench run latency |
| No flit lost or reordered, drifting phase, skew up to depth less one word | all runs | 12 of 12 runs pass | signoff bench, commit 2c6e29b |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants, 08:21 UTC run |
| Line and branch coverage of the RTL by the testbench | 90% each | 99.0% lines, 97.9% branches | signoff coverage, commit 80c67bd |
| Partition cells (`ilb_link`) | planned 21,000, ceiling 42,000 | 23,220 at `DESKEW_DEPTH` 6 | P2 synthesis |
| Top cells of its own (`kerikeri_ilb`) | planned 19,000, ceiling 38,000 | 32,497 | T1 synthesis |
| Setup, `func`, SS, partition | 0 ps or better | +0.4 ps (*flow*, global route) | P2 |
| Hold, `func`, FF, partition | 0 ps or better | +0.2 ps (*flow*, after the clock tree) | P2 |
| Setup, `func`, SS, top | 0 ps or better | -112.3 ps (*flow*, after the clock tree) | T4 |
| Hold, `func`, FF, top | 0 ps or better | +2.1 ps (*flow*, after the clock tree) | T4 |
| Setup and hold, both modes, both levels, extracted | 0 ps or better | not yet run | planned: signoff |
| `core_clk` insertion to any flop | 600 ps or less | 355 ps in the partition at SS (*flow*); 840 ps at the top's registers and pins at SS (*flow*, misses) | P2, T4 |
| `core_clk` skew inside a partition | 80 ps or less | 63.5 ps at SS, 42.8 ps at FF (*flow*) | P2 |
| `core_clk` skew across the hierarchy | 100 ps or less | not yet run | planned: clock report |
| `rx_clk` and `tx_clk` insertion | 350 ps or less | 104 to 129 ps at SS (*flow*) | P2 |
| `rx_clk` and `tx_clk` skew | 80 ps or less | 11.1 ps or less (*flow*) | P2 |
| Gray bus delay to first synchronizer, SS and FF | 500 ps or less | not yet run on a routed database | planned: Gray report |
| Gray bus bit spread, SS and FF | 100 ps or less | not yet run on a routed database | planned: Gray report |
| SLVT share of cells | 25% or less | 0% (synthesized netlists) | vt_share on P2 and T1 netlists |
| Static IR drop per rail, partition plus top | 2% (0.6% + 1.4%) | not yet run | planned: signoff ir, summed drop |
| Starting utilization | 54% partition, 52% top | 54.2%, 51.0% | check_floorplan, P2 and T1 |

## Status

Closed: the specification and the port and register specification in `doc/`, the review table (findings R1 to R10 of the plan review and the five cases of the second review), the reference model and the two Murphi models, the full RTL of both levels (the partition placed eight times without parameter override), the self-checking testbench with twelve runs, constraints for both modes, the Tcl flow through routing, scan insertion with four chains per partition, and CI.

Open:

- Detailed routing, GDS and the whole `signoff` run at both levels. The partition's detailed routing was stopped in its third pass with 1,118 router violations (run P3). The top's global route still overflows by 32,856 where the eight channels meet the central logic (run T4), and its `core_clk` tree reaches the partition pins 400 to 500 ps late across the row, because it has no pre-placed spine.
- Top setup after the clock tree is -112.3 ps at SS (run T4), worse than the -50 ps aimed for at placement. The misses are the selector's link choice and the fan-out of `out0_ready` and `out1_ready` to the 256-bit egress buffers.
- Hold repair adds about 12,000 buffers to the partition because scan chains are stitched by placement before the clock tree exists. Re-stitching within clock-tree leaves is the planned fix.
- The project's own reports (Gray buses, clocks across the hierarchy, summed IR drop, flat timing, scan shift on the routed netlist) have been run only on placed or synthesized databases during development.
- One mutant survives in control logic (a transmit crossing's core-side reset synchronizer stuck released). It only moves, by two cycles, the moment at which the core side enters reset, which the specification does not fix.
- A two-die test with staggered resets (second review, case 1) is not built: the testbench loops each link back to the same die.
- RTL freeze has not been declared.

## Tools

The project builds from its own checkout with these installed tools:

- OpenROAD (with OpenSTA) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, read in place
- Yosys with `read_slang`
- Verilator and Icarus Verilog
- KLayout with its Python module
- Python 3 (standard library only)
- rumur (Debian package), for `make model`
- `signoff`, the project's sign-off. Only SIGNOFF PASS at every level is signed off.

## Test

```
make test
```

This is the CI entry point (`.ci/run` calls it). It runs the reference model's tests, the testbench and the mutants check at the top, the partition's bench, the flow through global placement of `ilb_link` with its constraint and floorplan checks, and signoff's early checks at both levels. `make model` runs the Murphi models outside CI. `make place`, `make cts`, `make route` and `make final` build the levels stage by stage, and `make views` writes the partition's LEF and Liberty views.
