# ============================================================================
# check_floorplan.tcl
# Placed design and flow settings against floorplan targets
# ============================================================================

# Run from the project root in openroad, with LEVEL and BUILD_DIR set.
# STAGE names the database (default 3_place) and SETTINGS the settings file
# (default flow/LEVEL/setup.tcl).

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set stage      [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set settings   [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/setup.tcl"}]
set failures   0
set checks     0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "PASS  $message"
}

proc dbu {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# ---------------------------------------------------------------- targets
#   level         utilization  top layer from the locked limits
set targets {
  ilb_link      0.54
  kerikeri_ilb  0.52
}
set max_channel   12.0
set reserved_step 3

if {![dict exists $targets $level]} {
  error "check_floorplan: no targets for level $level"
}
set target_utilization [dict get $targets $level]

set limits_file [open signoff/$level.limits.toml]
set limits_text [read $limits_file]
close $limits_file
if {![regexp -line {^top_layer\s*=\s*"(M\d+)"} $limits_text -> top_layer]} {
  error "check_floorplan: signoff/$level.limits.toml gives no routing top_layer"
}

# ---------------------------------------------------------------- inputs
source flow/lib/platform.tcl
source $settings
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lef $level_lefs {
  read_lef $lef
}
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- routing layers
incr checks
if {$max_route_layer ne $top_layer} {
  fail "signal routing ends on $max_route_layer, the specification's top layer is $top_layer"
} else {
  pass "signal routing $min_route_layer to $max_route_layer ends on $top_layer"
}
incr checks
if {$min_route_layer ne "M2"} {
  fail "signal routing starts on $min_route_layer, not M2"
}
incr checks
if {$reserved_layer ne "M6" || $reserved_every != $reserved_step} {
  fail "reserved tracks are every $reserved_every on $reserved_layer, not every $reserved_step on M6"
}

# ---------------------------------------------------------------- utilization
# Cells as synthesized, each flop counted in its scan form, with macros and
# partitions, over the core. Taps, endcaps and repair buffers are left out.
set flop_width [[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] getWidth]
set scan_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
set used 0.0
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[string match TAP_* $name] || [string match PHY_* $name] || [regexp {^(place|rebuffer|split|wire|max_cap|max_length)\d+} $name]} {
    continue
  }
  set width [$master getWidth]
  if {[string match DFFHQN* [$master getName]]} {
    set width [expr {$width + $scan_width - $flop_width}]
  }
  set used [expr {$used + [dbu $width] * [dbu [$master getHeight]]}]
  if {[$master getName] eq "ilb_link"} {
    lappend partitions $inst
  } elseif {[$master getName] eq $macro_name} {
    lappend srams $inst
  }
}
set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
set utilization [expr {$used / $core_area}]
incr checks
if {abs($core_utilization - $target_utilization) > 1e-6} {
  fail "settings start at [expr {100 * $core_utilization}]%, target [expr {100 * $target_utilization}]%"
} elseif {abs($utilization - $target_utilization) > 0.02} {
  fail [format "utilization %.1f%%, target %.1f%% within 2 points" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  pass [format "utilization %.1f%% at the start (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# ---------------------------------------------------------------- pin sides
proc edge_of {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set misplaced 0
set lane_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(rx_|tx_)} $name]} {
    set expected south
  } else {
    set expected north
  }
  set edge [edge_of $bterm]
  if {$edge ne $expected} {
    if {$misplaced < 10} {
      puts "      $name is on the $edge edge, expected $expected"
    }
    incr misplaced
  }
  if {[regexp {^(?:rx_data|tx_data|rx_clk|rx_rst_n)_(\d+)} $name -> lane]} {
    dict lappend lane_x $lane [pin_x $bterm]
  }
}
incr checks
if {$misplaced} {
  fail "$misplaced pins are off their edge"
} else {
  pass "lanes on the south edge, core-side and fabric ports on the north edge"
}

# Lanes in lane order: every pin of lane K lies west of every pin of lane K+1.
set order_faults 0
set lanes [lsort -integer [dict keys $lane_x]]
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set west [dict get $lane_x [lindex $lanes [expr {$index - 1}]]]
  set east [dict get $lane_x [lindex $lanes $index]]
  if {[tcl::mathfunc::max {*}$west] >= [tcl::mathfunc::min {*}$east]} {
    incr order_faults
  }
}
incr checks
if {$order_faults} {
  fail "$order_faults lanes overlap their neighbour on the south edge"
} else {
  pass "[llength $lanes] lanes in lane order"
}

# ---------------------------------------------------------------- macros
# Partitions stand in R0. Every SRAM has its pins on one edge, which faces
# the die's centre: R0 (pins west) east of the centre, MY (pins east) west
# of it.
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
proc sram_pins_east {inst} {
  return [expr {[$inst getOrient] eq "MY"}]
}
set wrong 0
foreach inst $partitions {
  if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
    puts "      [$inst getName] is [$inst getOrient], [$inst getPlacementStatus]"
    incr wrong
  }
}
foreach inst $srams {
  set box [$inst getBBox]
  set east_of_centre [expr {[$box xMin] >= $die_centre}]
  set facing [expr {([$inst getOrient] eq "R0" && $east_of_centre) || ([$inst getOrient] eq "MY" && !$east_of_centre)}]
  if {!$facing || ![$inst isFixed]} {
    puts "      [$inst getName] is [$inst getOrient], [$inst getPlacementStatus], [expr {$east_of_centre ? "east" : "west"}] of the centre"
    incr wrong
  }
}
incr checks
if {$wrong} {
  fail "$wrong macros are not fixed as planned (partitions R0, SRAM pins facing the centre)"
} elseif {[llength $srams] + [llength $partitions]} {
  pass "[llength $partitions] partitions fixed in R0 and [llength $srams] SRAMs fixed with their pins facing the centre"
}

# ---------------------------------------------------------------- channels and keep-outs
proc blocked {x0 y0 x1 y1 soft} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] == $soft && [$box xMin] <= $x0 && [$box xMax] >= $x1 &&
        [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

if {[llength $partitions]} {
  set boxes {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set wide 0
  set open 0
  set widest 0.0
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] x0 y0 x1 y1
    set next_x0 [lindex $boxes $index 0]
    set channel [dbu [expr {$next_x0 - $x1}]]
    set widest [expr {max($widest, $channel)}]
    if {$channel > $max_channel} {
      incr wide
    }
    if {![blocked $x1 $y0 $next_x0 $y1 0]} {
      incr open
    }
  }
  incr checks
  if {$wide} {
    fail "$wide channels are wider than $max_channel um"
  } else {
    pass [format "channels %.3f um at most (limit %.0f um)" $widest $max_channel]
  }
  incr checks
  if {$open} {
    fail "$open channels have no placement blockage"
  } else {
    pass "every channel is a placement blockage"
  }
}

set open 0
foreach inst $srams {
  set box [$inst getBBox]
  if {[sram_pins_east $inst]} {
    set keep_out [list [$box xMax] [$box yMin] [expr {[$box xMax] + 1000 * 10}] [$box yMax]]
  } else {
    set keep_out [list [expr {[$box xMin] - 1000 * 10}] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {![blocked {*}$keep_out 1]} {
    incr open
  }
}
incr checks
if {$open} {
  fail "$open SRAMs have no pin-escape keep-out on their pin side"
} elseif {[llength $srams]} {
  pass "every SRAM has a pin-escape keep-out on its pin side"
}

# ---------------------------------------------------------------- reserved M6 tracks
# Every third M6 track over the partition (or over each partition at the
# top) is covered by a routing blockage and touched by no supply shape.
set m6    [$tech findLayer $reserved_layer]
set grid  [$block findTrackGrid $m6]
set half  [expr {[$m6 getWidth] / 2}]
set areas {}
if {[llength $partitions]} {
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
} else {
  lappend areas [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set supply {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $reserved_layer} {
        lappend supply [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set tracks 0
set uncovered 0
set touched 0
set index 0
foreach y [$grid getGridY] {
  if {$index % $reserved_step == $reserved_phase} {
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {$y - $half < $y0 || $y + $half > $y1} {
        continue
      }
      incr tracks
      set covered 0
      foreach box $obstructions {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y - $half && $by1 >= $y + $half} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr uncovered
      }
      foreach box $supply {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y + $half && $by1 > $y - $half} {
          incr touched
          break
        }
      }
    }
  }
  incr index
}
incr checks
if {$tracks == 0} {
  fail "no reserved $reserved_layer track was found"
} elseif {$uncovered || $touched} {
  fail "$uncovered of $tracks reserved $reserved_layer tracks lack a blockage, $touched carry supply metal"
} else {
  pass "$tracks reserved $reserved_layer tracks blocked and free of supply metal"
}

# ---------------------------------------------------------------- signal wires on reserved tracks
# Once routed, no signal wire of the level runs along a reserved track. The
# routes are read from the stage's DEF, where each M6 segment is a pair of
# points on one track.
set def_file $build_dir/$stage.def
if {[file exists $def_file]} {
  set reserved_y {}
  set index 0
  foreach y [$grid getGridY] {
    if {$index % $reserved_step == $reserved_phase} {
      dict set reserved_y $y 1
    }
    incr index
  }
  set handle [open $def_file]
  set in_nets 0
  set segments 0
  set on_track 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    }
    if {!$in_nets} {
      continue
    }
    foreach {match x y} [regexp -all -inline "$reserved_layer \\( (-?\\d+) (-?\\d+) \\)" $line] {
      incr segments
      if {[dict exists $reserved_y $y]} {
        incr on_track
      }
    }
  }
  close $handle
  incr checks
  if {$on_track} {
    fail "$on_track of $segments routed $reserved_layer segments lie on reserved tracks"
  } else {
    pass "none of $segments routed $reserved_layer segments lies on a reserved track"
  }
}

# ---------------------------------------------------------------- verdict
puts ""
if {$failures} {
  puts "check_floorplan: $level FAIL ($failures of $checks checks)"
  exit 1
}
puts "check_floorplan: $level PASS ($checks checks)"
exit 0
