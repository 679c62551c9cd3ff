# ============================================================================
# place.tcl
# Link partition placement step: Gray-bus groups
# ============================================================================

# ---------------------------------------------------------------- Gray-bus groups
# The groups are made after global placement and hold for legalization
# only, because the global placer diverges on small regions.
set block      [ord::get_db_block]
set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_width  [dbu_to_um [$die xMax]]
set lane_span  [expr {$die_width / $lane_count}]
set row_height [dbu_to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [dbu_to_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set core_y0    [dbu_to_um [$core yMin]]

# Each Gray bus is found from its first synchronizer stage. The bus's
# source register joins it in a box above the lane that owns the crossing,
# so the bits leave and land together.
proc lane_of_clock {clock_name} {
  if {[regexp {^rx_clk_(\d+)$} $clock_name -> lane]} {
    return $lane
  }
  return ""
}

proc clock_of {inst} {
  if {![[$inst getMaster] isSequential]} {
    return ""
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  foreach clock [get_property $pin clocks] {
    return [get_property $clock name]
  }
  return ""
}

# The source register drives the first stage through its output inverter,
# since the kit's flops have only QN. Both join the group.
proc source_cells {inst} {
  set cells {}
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    if {[[$driver getMaster] isSequential]} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

set gray_buses {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.*_gray_sync)\.stage1_q} $name -> bus]} {
    continue
  }
  dict lappend gray_buses $bus $inst {*}[source_cells $inst]
}

set tx_bus_index 0
set lane_bus_index {}
dict for {bus members} $gray_buses {
  set lane ""
  foreach inst $members {
    set lane [lane_of_clock [clock_of $inst]]
    if {$lane ne ""} {
      break
    }
  }
  if {$lane eq ""} {
    set centre [expr {$die_width / 2 + ($tx_bus_index - 0.5) * 2 * $gray_box_width}]
    incr tx_bus_index
  } else {
    dict incr lane_bus_index $lane
    set side [expr {[dict get $lane_bus_index $lane] - 1.5}]
    set centre [expr {($lane + 0.5) * $lane_span + $side * 2 * $gray_box_width}]
  }
  set x0 [snap_down [expr {$centre - $gray_box_width / 2}] $site_width]
  set y0 [snap_down [expr {$core_y0 + $gray_box_rise}] $row_height]
  set x1 [expr {$x0 + $gray_box_width}]
  set y1 [expr {$y0 + $gray_box_height}]

  set region [odb::dbRegion_create $block $bus]
  odb::dbBox_create $region [um_to_dbu $x0] [um_to_dbu $y0] [um_to_dbu $x1] [um_to_dbu $y1]
  set group [odb::dbGroup_create $region $bus]
  foreach inst $members {
    $group addInst $inst
    $inst setLocation [um_to_dbu [expr {($x0 + $x1) / 2}]] [um_to_dbu $y0]
  }
  puts [format "place: %-48s %2d cells in %.2f %.2f %.2f %.2f" $bus [llength $members] $x0 $y0 $x1 $y1]
}
puts "place: [dict size $gray_buses] Gray buses grouped"
