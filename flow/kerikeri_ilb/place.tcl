# ============================================================================
# place.tcl
# Top-level placement additions
# ============================================================================

# ---------------------------------------------------------------- long nets
# The strip's one-cycle nets run up to 600 um, and a single stage over that
# length is quadratic in its wire delay, which the placement estimate
# understates: run T13 met setup at the clock stage and read -1,556 ps at
# global route. Every net longer than 150 um is buffered here.
set max_wire_length 150
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
global_connect
report_stage_timing 3_long_nets
