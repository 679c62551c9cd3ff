# ============================================================================
# gray_report.tcl
# Gray pointer bus delays to the first synchronizer stage
# ============================================================================

source [file dirname [info script]]/report_design.tcl

sta::worst_slack_cmd max

set clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

# ---------------------------------------------------------------- bus endpoints
set endpoints [get_pins -hierarchical {*u_wr_gray_sync.stage1_q*/D *u_rd_gray_sync.stage1_q*/D}]
puts "REPORT endpoints [llength $endpoints]"

# The delay runs from the source register's clock pin, so clock latency is
# left out. The arrival keeps the launch latency, because the bits must
# land together at the synchronizer.
foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  set vertex [lindex [$endpoint vertices] 0]
  set path [sta::vertex_worst_arrival_path $vertex max]
  if {$path eq "NULL" || $path eq ""} {
    puts "GRAYERROR $name no arrival"
    continue
  }
  set pins [$path pins]
  set start_pin [[$path start_path] pin]
  set index [lsearch -exact $pins $start_pin]
  set source_clock_pin [lindex $pins [expr {$index + 1}]]
  if {$index < 0 || $source_clock_pin eq "" || ![dict exists $clock_pins [get_full_name $source_clock_pin]]} {
    puts "GRAYERROR $name source [get_full_name $start_pin] is not a register output"
    continue
  }
  regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark
  set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
  set launch [clock_pin_latency $source_clock_pin]
  if {[lindex $launch 0] ne $clock} {
    puts "GRAYERROR $name source clock pin has no arrival of $clock"
    continue
  }
  set arrival [expr {[$path arrival] - $edge_time}]
  set delay [expr {$arrival - [lindex $launch 1]}]
  puts "GRAY $name [ps_of $delay] [ps_of $arrival] [get_full_name $source_clock_pin]"
}

puts "REPORT DONE"
