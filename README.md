# Kerikeri-ILB

Kerikeri-ILB is the multi-link interleave bridge between a GPU compute die's fabric and eight links to its I/O die, in ASAP7 at 1.0 GHz. It spreads two 256-bit flits per core cycle over eight four-lane link partitions and puts each of eight ordering domains back in order on receive, through resequencers held in eight SRAMs.

![Kerikeri-ILB layout](doc/images/kerikeri_ilb.png)

The picture is written by the flow from the routed top. No layout has been built yet, so the picture does not exist and nothing below is measured.

## Targets and results

The design is not signed off. Every target of the specification is listed below with the run that is planned to measure it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `func` and `shift`, SS | WNS 0 ps or better | not yet run | planned: signoff, both levels; flat timing |
| Hold, `func` and `shift`, SS and FF | WNS 0 ps or better | not yet run | planned: signoff, both levels; flat timing |
| Hold at FF on every `rx_data` input | 0 ps or better | not yet run | planned: flat timing |
| `core_clk` insertion to any flop | 600 ps or less | not yet run | planned: clock report |
| `core_clk` skew across the hierarchy | 100 ps or less | not yet run | planned: clock report |
| `core_clk` skew inside a partition | 80 ps or less | not yet run | planned: clock report |
| `rx_clk` and `tx_clk` insertion | 350 ps or less | not yet run | planned: clock report |
| `rx_clk` and `tx_clk` skew | 80 ps or less | not yet run | planned: clock report |
| Gray bus delay to first synchronizer, SS and FF | 500 ps or less | not yet run | planned: Gray report |
| Gray bus bit spread, SS and FF | 100 ps or less | not yet run | planned: Gray report |
| SLVT share of cells | 25% or less | not yet run | planned: SLVT report |
| Static IR drop per rail, partition plus top | 2% or less (0.6% + 1.4%) | not yet run | planned: signoff ir; summed drop |
| Partition cells (`ilb_link`) | 21,000 planned, 42,000 ceiling | not yet run | planned: first synthesis |
| Top cells of its own (`kerikeri_ilb`) | 19,000 planned, 38,000 ceiling | not yet run | planned: first synthesis |
| Ingress throughput | 1995 flits per 1,000 cycles or more | not yet run | planned: testbench run workload |
| Egress throughput | 1995 flits per 1,000 cycles or more | not yet run | planned: testbench run workload |
| Uncontended latency from deskew to egress | 12 cycles or less (11 by design) | not yet run | planned: testbench run latency |

## Status

Written: the specification, the port and register specification, the integration notes and the design review table, in `doc/` (start at its index). The protocol models are described, with the run that checked them, in *Kerikeri-ILB Protocol Models*, section 1.

Open: every figure in the table above. The RTL, the testbench and the flow are in progress, and no run of the flow, the testbench or the sign-off has been recorded yet, so no figure comes from any commit.

## Tools

The project builds from its own checkout with these installed tools:

- OpenROAD (with OpenSTA)
- Yosys with `read_slang`
- Verilator
- Icarus Verilog
- KLayout
- rumur (Debian package), for the Murphi models
- Python 3
- `signoff`, the project's sign-off. Only SIGNOFF PASS at every level is signed off.

## Test

```
make test
```

This is the CI entry point. `make model` runs the Murphi models outside CI, and `make signoff` rebuilds every level from a clean checkout and runs the sign-off, which takes hours.
