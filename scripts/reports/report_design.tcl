# ============================================================================
# report_design.tcl
# Reads one level or the flat hierarchy for timing
# ============================================================================

source flow/lib/platform.tcl

proc report_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ---------------------------------------------------------------- libraries
# The kit's Liberty puts timing groups on some output pins (STA-1212), which
# the timer skips without harm.
catch {sta::suppress_msg_id 1212}
catch {suppress_message STA 1212}

set report_corner [report_env REPORT_CORNER]
foreach lib [corner_libs $report_corner] {
  read_liberty $lib
}
read_liberty $macro_lib

# ---------------------------------------------------------------- design
# A database is read in openroad with placement-estimated wires unless a
# SPEF is given. Netlists are read in sta, the top linking each partition
# instance as a module rather than as its timing view.
set report_db [report_env REPORT_DB]
if {$report_db ne ""} {
  read_db $report_db
} else {
  foreach netlist [report_env REPORT_NETLISTS] {
    read_verilog $netlist
  }
  link_design [report_env REPORT_TOP]
}

set report_partition [report_env REPORT_PARTITION ilb_link]
set partition_instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $report_partition} {
    lappend partition_instances [get_full_name $cell]
  }
}
foreach instance $partition_instances {
  puts "REPORT partition_instance $instance"
}

# ---------------------------------------------------------------- parasitics
set top_spef       [report_env REPORT_SPEF]
set partition_spef [report_env REPORT_PARTITION_SPEF]
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$partition_spef ne ""} {
  if {[llength $partition_instances] == 0} {
    error "a partition SPEF was given, but the design holds no $report_partition instance"
  }
  foreach instance $partition_instances {
    read_spef -path $instance $partition_spef
  }
}

set parasitics none
if {$top_spef ne "" && ($partition_spef ne "" || [llength $partition_instances] == 0)} {
  set parasitics spef
} elseif {$top_spef ne ""} {
  set parasitics spef_top_only
} elseif {$partition_spef ne ""} {
  set parasitics spef_partitions_only
} elseif {$report_db ne ""} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}
puts "REPORT parasitics $parasitics"

# ---------------------------------------------------------------- constraints
# The SDC sets its port budgets at the registers' mean clock arrival, which
# it measures only on propagated clocks (at_mean_arrival in sign-off's SDC
# helpers). Read before the clocks were propagated, every port delay was
# counted from the ideal edge, and the flat report on run T37 read setup
# -843.4 ps and hold -736.9 ps at SS on port paths that sign-off S20 met.
if {[report_env REPORT_CLOCKS propagated] eq "propagated"} {
  set ::clock_tree_built 1
}
foreach sdc [report_env REPORT_SDC] {
  read_sdc $sdc
}
if {[report_env REPORT_CLOCKS propagated] eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "REPORT clocks [report_env REPORT_CLOCKS propagated]"

# ---------------------------------------------------------------- clock arrivals
# Late arrival of a rising clock at a register clock pin, less the edge time
# of the clock that produced it: {clock seconds}, or {} where no clock comes.
proc clock_pin_latency {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {$kind eq "ideal"} {
      set latency 0.0
    }
    if {$found eq "" || $latency > [lindex $found 1]} {
      set found [list $clock $latency]
    }
  }
  $paths finish
  return $found
}

proc ps_of {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}
