# ============================================================================
# ilb_link.func.sdc
# Link partition constraints, functional mode
# ============================================================================

# Units are ps and fF, as in the kit's Liberty.

# ---------------------------------------------------------------- mode
# Functional mode: every clock mux selects its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: shift is off and the clock gates follow their enables.
# The flow leaves scan_en free, so that hold repair also sees the shift
# paths between neighbouring flops of a chain.
if {![info exists ::flow_scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- clocks
set lanes {0 1 2 3}

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name tx_clk   -period 1000 [get_ports tx_clk]
foreach lane $lanes {
  create_clock -name rx_clk_$lane -period 1000 [get_ports rx_clk_$lane]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- drivers and loads
# The partition's timing views are written without the driver, because
# write_timing_model would fold its delay into every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------- receive lanes
# Lane data is launched at the PHY on the recovered clock and timed against
# the clock pin, since the top has no register on rx_clk.
foreach lane $lanes {
  set_input_delay -clock rx_clk_$lane -max 400 [get_ports "rx_data_${lane}\[*\]"]
  set_input_delay -clock rx_clk_$lane -min 50  [get_ports "rx_data_${lane}\[*\]"]
}

# ---------------------------------------------------------------- transmit lanes
set_output_delay -clock tx_clk -max 400 [get_ports tx_data_*]
set_output_delay -clock tx_clk -min 0   [get_ports tx_data_*]

# ---------------------------------------------------------------- core-side channels
# Every sel_, rsq_ and csr_ signal is registered at the north edge here and
# at the central logic in the top, so each wire segment has one cycle. The
# top's flop, wire and repeaters take 600 ps of it, the partition 400 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set channel_inputs  [get_ports {sel_valid sel_last sel_data* rsq_grant_valid rsq_grant_port}]
set channel_outputs [get_ports {sel_slot_free sel_ready sel_credit_* sel_window_* rsq_request* rsq_valid rsq_last rsq_port rsq_data* csr_*}]

set_input_delay  {*}$outside -max 600 $channel_inputs
set_input_delay  {*}$outside -min 0   $channel_inputs
set_output_delay {*}$outside -max 600 $channel_outputs
set_output_delay {*}$outside -min 0   $channel_outputs

# ---------------------------------------------------------------- scan ports
# The chains carry no data in functional mode, but the top joins them to its
# own segments and to each other, so each scan port keeps a clocked budget
# and its hold check. A port is timed on the clock of the flop at its end of
# the chain, which the stitching picks by placement. Before stitching a port
# reaches no flop and is left on core_clk.
proc scan_port_clock {port} {
  set forward [expr {[get_property $port direction] eq "input"}]
  set toward  [expr {$forward ? "input" : "output"}]
  set away    [expr {$forward ? "output" : "input"}]
  set net [get_nets -quiet [get_name $port]]
  for {set step 0} {$step < 8 && [llength $net]} {incr step} {
    set pins [get_pins -quiet -of_objects $net -filter "direction == $toward"]
    if {![llength $pins]} {
      break
    }
    set instance [get_cells -of_objects [lindex $pins 0]]
    set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
    if {[llength $clock_pin]} {
      foreach clock [get_property $clock_pin clocks] {
        return [get_property $clock name]
      }
      break
    }
    set next_pins [get_pins -quiet -of_objects $instance -filter "direction == $away"]
    if {![llength $next_pins]} {
      break
    }
    set net [[lindex $next_pins 0] net]
    if {$net eq "NULL"} {
      break
    }
  }
  return core_clk
}

foreach port [get_ports {scan_in* scan_out*}] {
  set scan_budget [at_mean_arrival [scan_port_clock $port]]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$scan_budget -max 600 $port
    set_input_delay {*}$scan_budget -min 0   $port
  } else {
    set_output_delay {*}$scan_budget -max 600 $port
    set_output_delay {*}$scan_budget -min 0   $port
  }
}

# ---------------------------------------------------------------- resets
set reset_ports [get_ports {core_rst_n tx_rst_n rx_rst_n_*}]

# Resets assert asynchronously and release through a synchronizer in each
# clock domain, so they get a bound in place of a clocked check.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Reset assertion has no hold relation to any clock.
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------- clock crossings
# Gray pointers must reach their first synchronizer stage within half a
# cycle, so that every bit of a bus lands in the same destination cycle.
set_max_delay 500 -ignore_clock_latency -to [get_pins -hierarchical *_gray_sync.stage1_q*/D]

foreach lane $lanes {
  # Lane crossings (FIFO words, handshakes) are asynchronous and keep a one-cycle bound.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
  # The lane and core clocks have no phase relation, so no hold check applies.
  set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
  # Read pointer and reset handshake back to the lane side, bounded to one cycle.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
  # The lane and core clocks have no phase relation, so no hold check applies.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
}

# Transmit FIFO words and write pointer, bounded to one cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# The transmit and core clocks have no phase relation, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Read pointer and reset handshake back to the core side, bounded to one cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# The transmit and core clocks have no phase relation, so no hold check applies.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
