# Kerikeri-ILB link partition (ilb_link): limits from the specification

kind = "block"
kit  = "asap7"

# planned 21,000 cells; ceiling at twice the estimate
cells = 42000

[limits]
# 2% per rail in total, shared with the top (1.4%)
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 1.0

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "tx_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "rx_clk_*"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ---------------------------------------------------------------- outline
# Outline at the 54% start utilization of the frozen RTL's cell area
# (about 5,040 um2 with flops in scan form, 2:1 core, 1.92 um margin),
# with one point for row and track snapping.
[[goal]]
figure = "die_area_um2"
max    = 10320
