# ============================================================================
# checks.tcl
# Stage checks on constraints, macros and supplies
# ============================================================================

proc check_failed {message} {
  puts "flow-check: FAIL $message"
  incr ::check_failures
}

# ---------------------------------------------------------------- constraints
# Every endpoint is timed, and no clock, loop or generated clock is left
# unresolved by the SDC. check_setup counts an endpoint that only a
# set_max_delay bounds (a reset pin of a partition's timing view) as
# unconstrained, so each one it lists is looked up again. One that nothing
# reaches (an unstitched scan output) is listed and not counted.
proc endpoint_state {name} {
  set objects [get_ports -quiet $name]
  if {![llength $objects]} {
    set objects [get_pins -quiet $name]
  }
  set paths [find_timing_paths -to $objects -path_delay max -unconstrained]
  if {![llength $paths]} {
    return unreached
  }
  foreach path $paths {
    if {[$path slack] < 1e30} {
      return bounded
    }
  }
  return open
}

# A register clock pin without a clock counts unless case analysis holds it
# at a constant, as it does the top's partition scan_clk pins in func.
proc check_constraints {} {
  with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  set open 0
  set unreached {}
  set held {}
  set other 0
  set in_endpoints 0
  set in_unclocked 0
  foreach line [split $findings "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {unconstrained endpoint} $line]} {
      set in_endpoints 1
      set in_unclocked 0
      continue
    }
    if {[regexp {unclocked register/latch pin} $line]} {
      set in_endpoints 0
      set in_unclocked 1
      continue
    }
    if {$in_endpoints && [regexp {^\s+(\S+)$} $line -> name]} {
      switch [endpoint_state $name] {
        open      { puts "  unconstrained endpoint $name"; incr open }
        unreached { lappend unreached $name }
      }
      continue
    }
    if {$in_unclocked && [regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] && [sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend held $name
      } else {
        puts "  unclocked register pin $name"
        incr other
      }
      continue
    }
    set in_endpoints 0
    set in_unclocked 0
    puts "  $line"
    incr other
  }
  if {[llength $unreached]} {
    puts "flow-check: note [llength $unreached] endpoints are reached by no timing arc: [lrange $unreached 0 9]"
  }
  if {[llength $held]} {
    puts "flow-check: note [llength $held] register clock pins are held constant by case analysis: [lrange $held 0 9]"
  }
  if {$open || $other} {
    check_failed "check_setup: $open unconstrained endpoints, $other other findings"
  }
}

# ---------------------------------------------------------------- macros
# Every macro is placed and fixed inside the core, on the manufacturing
# grid, with no two overlapping.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      check_failed "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      check_failed "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      check_failed "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        check_failed "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ---------------------------------------------------------------- supplies
# Every supply pin of every instance is on its supply net, and each net's
# grid is in one piece. Before legalization the cells are off their rails,
# so only the grid itself is checked then.
proc check_supplies {legal} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open} {
    check_failed "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    set grid_args [list -net $net]
    if {!$legal} {
      lappend grid_args -floorplanning
    }
    if {[catch {check_power_grid {*}$grid_args} message]} {
      check_failed "supply net $net: $message"
    }
  }
}

proc run_stage_checks {legal} {
  set ::check_failures 0
  check_constraints
  check_macros
  check_supplies $legal
  if {$::check_failures} {
    error "flow-check: $::check_failures checks failed"
  }
  puts "flow-check: constraints, macros and supplies pass"
}
