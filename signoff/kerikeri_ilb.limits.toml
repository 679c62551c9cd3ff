# Kerikeri-ILB top level (kerikeri_ilb): limits from the specification

kind = "block"
kit  = "asap7"

# planned 19,000 cells of its own; ceiling at twice the estimate
cells = 38000

[limits]
# 2% per rail in total, shared with the partitions (0.6%)
ir_drop_pct = 1.4

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 5.0

[timing]
max_delay_ns = 1.0

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "tx_clk_*"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "rx_clk_*"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ---------------------------------------------------------------- ports
# receive lanes, launched on their own rx_clk at the PHY
[[timing.port]]
name     = "rx_data_*"
modes    = ["func"]
input_ns = [0.050, 0.400]
against  = "pin"

# transmit lanes, captured on tx_clk at the PHY
[[timing.port]]
name      = "tx_data_*"
modes     = ["func"]
output_ns = [0.0, 0.400]
against   = "pin"

# fabric ports on core_clk
[[timing.port]]
name      = ["in0_*", "in1_*", "out0_*", "out1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

# register port, four-phase on reg_clk
[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- throughput
# sustained workload, two flits per core cycle each way
[[goal]]
figure = "bench_ingress_flits_per_kcycle"
min    = 1995

[[goal]]
figure = "bench_egress_flits_per_kcycle"
min    = 1995

# ---------------------------------------------------------------- latency
# last word out of deskew to the egress port, in-order and uncontended
[[goal]]
figure = "bench_deskew_to_egress_upper_cycles"
max    = 12

# ---------------------------------------------------------------- outline
# Outline at the 52% start utilization of the frozen RTL: partitions,
# SRAMs and the top's own cells (about 88,600 um2) over the core, with
# the width set by the partition row, an 8.64 um margin, and one point
# for row and track snapping.
[[goal]]
figure = "die_area_um2"
max    = 197100
