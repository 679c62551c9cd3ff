# ============================================================================
# kerikeri_ilb.func.sdc
# Top-level constraints, functional mode
# ============================================================================

# Units are ps and fF, as in the kit's Liberty.

# ---------------------------------------------------------------- mode
# Functional mode: every clock mux selects its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: shift is off and the clock gates follow their enables.
# The flow leaves scan_en free, so that hold repair also covers the shift
# paths between neighbouring flops of a chain.
if {![info exists ::flow_scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- clocks
set links {0 1 2 3 4 5 6 7}
set lanes {}
for {set lane 0} {$lane < 32} {incr lane} {
  lappend lanes $lane
}

create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]
foreach link $links {
  create_clock -name tx_clk_$link -period 1000 [get_ports tx_clk_$link]
}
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

# The SRAM has a typical view only, so it carries twice the common derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------- receive lanes
# Lane K is lane K mod 4 of partition K/4. Its data is timed against the
# clock pin, because the top has no register on rx_clk.
foreach lane $lanes {
  set_input_delay -clock rx_clk_$lane -max 400 [get_ports "rx_data_${lane}\[*\]"]
  set_input_delay -clock rx_clk_$lane -min 50  [get_ports "rx_data_${lane}\[*\]"]
}

# ---------------------------------------------------------------- transmit lanes
foreach lane $lanes {
  set link [expr {$lane / 4}]
  set_output_delay -clock tx_clk_$link -max 400 [get_ports "tx_data_${lane}\[*\]"]
  set_output_delay -clock tx_clk_$link -min 0   [get_ports "tx_data_${lane}\[*\]"]
}

# ---------------------------------------------------------------- fabric ports
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set fabric_inputs  [get_ports {in0_valid in0_flit* in1_valid in1_flit* out0_ready out1_ready}]
set fabric_outputs [get_ports {in0_ready in1_ready out0_valid out0_flit* out1_valid out1_flit*}]

set_input_delay  {*}$core_outside -max 550 $fabric_inputs
set_input_delay  {*}$core_outside -min 0   $fabric_inputs
set_output_delay {*}$core_outside -max 550 $fabric_outputs
set_output_delay {*}$core_outside -min 0   $fabric_outputs

# ---------------------------------------------------------------- scan ports
# The chains carry no data in functional mode and the tester holds the scan
# ports steady, so they get a small budget on core_clk, which keeps each
# path checked. A chain runs from its port near the north centre to a
# segment at its partition, several hundred microns away.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# A chain may start in the register port's flops. Its input is then timed
# on reg_clk, the clock of its first register: on core_clk, the crossing's
# 1 ns bound counted the core_clk budget's 941.6 ps of input delay and left
# setup at -70.5 ps into u_reg_port.wdata_q[7]/SI (sign-off S20 on run T37).
# The first register is found by following the port's net through buffers.
proc scan_chain_head {port} {
  set net [get_nets -quiet [get_full_name $port]]
  while {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $loads]
    if {![string match {BUF*} [get_property $cell ref_name]]} {
      return $cell
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  }
  return ""
}
set reg_clock_registers {}
foreach cell [all_registers -clock reg_clk -cells] {
  lappend reg_clock_registers [get_full_name $cell]
}
set core_scan_inputs {}
set reg_scan_inputs  {}
foreach port $scan_inputs {
  set head [scan_chain_head $port]
  if {$head ne "" && [lsearch -exact $reg_clock_registers [get_full_name $head]] >= 0} {
    lappend reg_scan_inputs $port
  } else {
    lappend core_scan_inputs $port
  }
}

set_input_delay  {*}$core_outside -max 100 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# Each partition's chain 0 starts in its tx_clk flops, so the top's core_clk
# lockup latch meets tx_clk at that pin. With scan_en at 0 the pin reaches
# only a scan input, so the path is bounded as a crossing.
set_max_delay 1000 -ignore_clock_latency -to [get_pins {u_link_*/scan_in[0]}]
# The latch and tx_clk have no phase relation, so no hold check applies.
set_false_path -hold -to [get_pins {u_link_*/scan_in[0]}]

# ---------------------------------------------------------------- register port
set reg_outside [at_mean_arrival reg_clk]

# Scan inputs whose chains start in the register port keep the same small
# budget, on reg_clk.
if {[llength $reg_scan_inputs]} {
  set_input_delay  {*}$reg_outside -max 100 $reg_scan_inputs
  set_input_delay  {*}$reg_outside -min 0   $reg_scan_inputs
}

set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$reg_outside -max 4000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# ---------------------------------------------------------------- resets
set reset_ports [get_ports {core_rst_n reg_rst_n tx_rst_n_* rx_rst_n_*}]

# Resets assert asynchronously and release through a synchronizer in each
# clock domain, so they get a bound in place of a clocked check.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Reset assertion has no hold relation to any clock.
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------- clock crossings

# Register request and released reset into their synchronizers, and request
# fields into their core_clk copies, register to register, bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The register and core clocks have no phase relation, so no hold check applies.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledge and read data back to the register port, bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The register and core clocks have no phase relation, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
