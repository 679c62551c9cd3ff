# ============================================================================
# view.sdc
# Shift additions for the combined timing view
# ============================================================================

# Read after the functional constraints, with the scan enable left free.
# Units are ps and fF, as in the kit's Liberty.

# ---------------------------------------------------------------- mode
# The view carries both modes, so every clock mux passes either clock.
unset_case_analysis [get_ports scan_mode]

# ---------------------------------------------------------------- clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# scan_clk meets the functional clocks only behind the clock muxes, which
# pass one of them at a time.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk tx_clk rx_clk_*}]

# ---------------------------------------------------------------- scan and data ports
# The shift budgets of the shift constraints, added beside the functional ones.
set shift_inputs  [get_ports {scan_in* rx_data_* sel_valid sel_last sel_data* rsq_grant_valid rsq_grant_port}]
set shift_outputs [all_outputs]
set shift_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$shift_outside -max 2000 -add_delay $shift_inputs
set_input_delay  {*}$shift_outside -min 0    -add_delay $shift_inputs
set_output_delay {*}$shift_outside -max 2000 -add_delay $shift_outputs
set_output_delay {*}$shift_outside -min 0    -add_delay $shift_outputs
