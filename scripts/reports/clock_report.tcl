# ============================================================================
# clock_report.tcl
# Clock insertion and skew at every flop
# ============================================================================

source [file dirname [info script]]/report_design.tcl

sta::worst_slack_cmd max

# ---------------------------------------------------------------- flops
# Edge-triggered registers only: clock gates, lockup latches and the SRAM
# clock pins are not sinks of the flop tree.
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match ${macro_name}* [get_property [$pin instance] ref_name]]} {
    continue
  }
  lappend flop_pins $pin
}
puts "REPORT flops [llength $flop_pins]"

# ---------------------------------------------------------------- built tree
# With no tree, one net fans out to every flop of a domain. A built tree
# leaves no net with more sinks than a leaf cluster.
set sinks_on_net [dict create]
foreach pin $flop_pins {
  set net [get_full_name [get_nets -of_objects $pin]]
  dict incr sinks_on_net $net
}
set widest_net ""
set widest 0
dict for {net count} $sinks_on_net {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
puts "TREE $widest $widest_net"

# ---------------------------------------------------------------- latencies
set partition_prefixes {}
foreach instance $partition_instances {
  lappend partition_prefixes $instance/
}

foreach pin $flop_pins {
  set name [get_full_name $pin]
  set group top
  foreach prefix $partition_prefixes {
    if {[string first $prefix $name] == 0} {
      set group [string range $prefix 0 end-1]
    }
  }
  set latency [clock_pin_latency $pin]
  if {$latency eq ""} {
    puts "SINK $group - - $name"
    continue
  }
  puts "SINK $group [lindex $latency 0] [ps_of [lindex $latency 1]] $name"
}

puts "REPORT DONE"
