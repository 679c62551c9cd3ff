# ============================================================================
# flat_timing.tcl
# Setup and hold across the hierarchy in one session
# ============================================================================

source [file dirname [info script]]/report_design.tcl

# ---------------------------------------------------------------- partition crossings
# The top's SDC sees each partition only through its timing view, so it
# holds none of the partition's own crossing exceptions. They are repeated
# here with the top's clock names (lane K is lane K mod 4 of link K/4).
if {[report_env REPORT_MODE] eq "func" && [llength $partition_instances] > 0} {
  # Gray pointers reach their first synchronizer stage within half a cycle.
  set_max_delay 500 -ignore_clock_latency -to [get_pins -hierarchical *_gray_sync.stage1_q*/D]

  foreach instance $partition_instances {
    if {![regexp {_(\d+)$} $instance -> link]} {
      error "partition instance $instance carries no link number"
    }
    for {set lane [expr {4 * $link}]} {$lane < 4 * $link + 4} {incr lane} {
      # Lane crossings are asynchronous and keep a one-cycle bound.
      set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
      # The lane and core clocks have no phase relation, so no hold check applies.
      set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
      # Read pointer and reset handshake back to the lane side, bounded to one cycle.
      set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
      # The lane and core clocks have no phase relation, so no hold check applies.
      set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
    }
    # Transmit FIFO words and write pointer, bounded to one cycle.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk_$link]
    # The transmit and core clocks have no phase relation, so no hold check applies.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk_$link]
    # Read pointer and reset handshake back to the core side, bounded to one cycle.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk_$link] -to [get_clocks core_clk]
    # The transmit and core clocks have no phase relation, so no hold check applies.
    set_false_path -hold -from [get_clocks tx_clk_$link] -to [get_clocks core_clk]
  }
}

# ---------------------------------------------------------------- summary
puts "SUMMARY setup [ps_of [sta::worst_slack_cmd max]] [ps_of [sta::total_negative_slack_cmd max]]"
puts "SUMMARY hold [ps_of [sta::worst_slack_cmd min]] [ps_of [sta::total_negative_slack_cmd min]]"

# ---------------------------------------------------------------- receive inputs
if {[report_env REPORT_MODE] eq "func"} {
  foreach port [get_ports rx_data_*] {
    set name [get_full_name $port]
    set ends [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts "RXHOLD $name none"
      continue
    }
    puts "RXHOLD $name [ps_of [[lindex $ends 0] slack]]"
  }
}

report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

puts "REPORT DONE"
