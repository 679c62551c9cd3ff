# ============================================================================
# kerikeri_ilb.shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

# Units are ps and fF, as in the kit's Liberty.

# ---------------------------------------------------------------- mode
# Shift mode: every clock mux selects scan_clk and the reset synchronizers are held released.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan enable is held for the whole shift and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- clocks
# The partition's timing view carries both modes. In shift the partition's
# own clock muxes give every one of its flops the clock of its scan_clk pin,
# which the top gates from core_clock behind the top's core_clk mux, so the
# partitions are timed on that pin and the arcs on their functional clock
# pins are disabled. Each lane and link clock port keeps a scan_clk source,
# so that the pins it reaches stay clocked.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk rx_clk_* tx_clk_*}]
# Behind the partition's clock muxes, scan_mode at 1 gives every flop scan_clk, so no flop hangs on its functional clock pins.
set_disable_timing [get_pins {u_link_*/core_clk u_link_*/tx_clk u_link_*/rx_clk_*}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it carries twice the common derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------- scan and data ports
# The tester drives and samples every data port on scan_clk, with the
# shift budget split evenly between tester and die.
set data_inputs [get_ports {scan_in* rx_data_* in0_valid in0_flit* in1_valid in1_flit* out0_ready out1_ready reg_req reg_write reg_addr* reg_wdata*}]
set data_outputs [all_outputs]

# The budgets count from the mean scan_clk arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 2000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs

# ---------------------------------------------------------------- resets
set reset_ports [get_ports {core_rst_n reg_rst_n tx_rst_n_* rx_rst_n_*}]

# Resets still reach the synchronizers' asynchronous pins in shift, so they
# keep the functional bound in place of a clocked check.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Reset assertion has no hold relation to scan_clk.
set_false_path -hold -from $reset_ports
