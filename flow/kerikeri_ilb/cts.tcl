# ============================================================================
# cts.tcl
# Top-level clock tree settings and SRAM clock hook-up
# ============================================================================

# ---------------------------------------------------------------- tree settings
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Buffers cost more than wire at SS, so the register tree's buffers stand
# up to 250 um apart.
set clock_tree_options  {-sink_clustering_enable -distance_between_buffers 250 -branching_point_buffers_distance 250}
set hold_margin         5
set hold_buffer_percent 40

# ---------------------------------------------------------------- partition view
# Insertion delay of the partition's own core_clk tree, from its SS view.
# The view gives the early and the late path, derates included, and the
# mean register lies about midway between them.
set view_file [open [lindex [level_libs SS] 0]]
set view_text [read $view_file]
close $view_file
set insertion_early 0.0
set insertion_late  0.0
regexp {pin\("core_clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
  $view_text -> insertion_early
regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
  $view_text -> insertion_late
if {$insertion_late <= 0.0} {
  error "cts: no core_clk insertion delay in the partition's SS view"
}
set partition_insertion [expr {($insertion_early + $insertion_late) / 2}]
puts [format "cts: partition view core_clk insertion %.1f to %.1f ps, mean taken as %.1f ps" \
  $insertion_early $insertion_late $partition_insertion]

# ---------------------------------------------------------------- lane nets
# The lane ports run straight to the partition pins below them, and each
# partition holds the hold delay for its own lanes next to those pins. No
# row lies near the south edge, so a repair buffer on these nets would land
# in the strip and drag the net across the partition.
# The port buffers that placement gave these nets go for the same reason.
set lane_nets [get_nets {rx_data_* tx_data_* rx_clk_* tx_clk_* rx_rst_n_* tx_rst_n_*}]
set lane_buffers {}
foreach pin [get_pins -of_objects $lane_nets] {
  set cell [get_cells -of_objects $pin]
  if {[string match BUF* [get_property $cell ref_name]] && [regexp {^(input|output)\d+$} [get_full_name $cell]]} {
    lappend lane_buffers [get_full_name $cell]
  }
}
if {[llength $lane_buffers]} {
  remove_buffers {*}[lsort -unique $lane_buffers]
}
puts "cts: [llength [lsort -unique $lane_buffers]] port buffers taken off the lane nets"
set_dont_touch [get_nets {rx_data_* tx_data_* rx_clk_* tx_clk_* rx_rst_n_* tx_rst_n_*}]

# ---------------------------------------------------------------- clock mux
# The core_clk mux maps to an AO21x1, whose 160 ps output slew costs every
# branch of the tree. It is sized up before the tree is built.
set mux_master [[ord::get_db] findMaster AO21x2_ASAP7_75t_L]
foreach iterm [[[ord::get_db_block] findNet core_clock] getITerms] {
  if {[$iterm isOutputSignal] && [string match AO21* [[[$iterm getInst] getMaster] getName]]} {
    [$iterm getInst] swapMaster $mux_master
  }
}

# ---------------------------------------------------------------- core_clk spine
# The eight partition pins are fed by a balanced H-tree of strong buffers
# along the strip, just north of the partition row. The tree builder then
# builds only the top's own register trees, from a root of their own. Left
# to the builder, the partitions shared one macro tree with the SRAMs and
# the far pins came 400 ps late. At SS a BUFx12f costs about 45 ps and
# 150 um of clock wire about 15 ps, so the spine has three levels of
# buffers and no repeaters, up to 300 um apart.
set block        [ord::get_db_block]
set spine_master [[ord::get_db] findMaster $clock_root_buffer]
set spine_step   400.0
set spine_nets   {}
set spine_count  0
set clock_net    [$block findNet core_clock]
if {$clock_net eq "NULL"} {
  error "cts: no core_clock net"
}

proc spine_buffer {x y} {
  global block spine_master spine_count
  set inst [odb::dbInst_create $block $spine_master core_clk_spine_$spine_count]
  incr spine_count
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc spine_net {driver} {
  global block spine_nets
  set net [odb::dbNet_create $block [$driver getName]_y]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  lappend spine_nets $net
  return $net
}

# A branch from a node to a child buffer, with repeaters every spine_step
proc spine_branch {node child} {
  global spine_step spine_y
  set from [dbu_to_um [lindex [$node getLocation] 0]]
  set to   [dbu_to_um [lindex [$child getLocation] 0]]
  set pieces [expr {max(1, int(ceil(abs($to - $from) / $spine_step)))}]
  set driver $node
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set repeater [spine_buffer [expr {$from + ($to - $from) * $piece / $pieces}] $spine_y]
    set net [[$driver findITerm Y] getNet]
    if {$net eq "NULL"} {
      set net [spine_net $driver]
    }
    [$repeater findITerm A] connect $net
    set driver $repeater
  }
  set net [[$driver findITerm Y] getNet]
  if {$net eq "NULL"} {
    set net [spine_net $driver]
  }
  [$child findITerm A] connect $net
}

# Leaves in x order, paired up level by level. The last level drives two
# partition pins directly.
proc spine_build {leaves} {
  global spine_y
  if {[llength $leaves] == 2} {
    lassign [lindex $leaves 0] west_x west_pin
    lassign [lindex $leaves 1] east_x east_pin
    set node [spine_buffer [expr {($west_x + $east_x) / 2}] $spine_y]
    set net [spine_net $node]
    $west_pin connect $net
    $east_pin connect $net
    return $node
  }
  set half [expr {[llength $leaves] / 2}]
  set west [spine_build [lrange $leaves 0 $half-1]]
  set east [spine_build [lrange $leaves $half end]]
  set x [expr {([dbu_to_um [lindex [$west getLocation] 0]] + [dbu_to_um [lindex [$east getLocation] 0]]) / 2}]
  set node [spine_buffer $x $spine_y]
  spine_branch $node $west
  spine_branch $node $east
  return $node
}

set leaves {}
set row_top 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  set box [$iterm getBBox]
  lappend leaves [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm]
  set row_top [expr {max($row_top, [dbu_to_um [[$inst getBBox] yMax]])}]
}
if {[llength $leaves] != $partition_count} {
  error "cts: [llength $leaves] partition core_clk pins on core_clock, $partition_count expected"
}
foreach leaf $leaves {
  [lindex $leaf 1] disconnect
}
set spine_y [expr {$row_top + 4.32}]
set spine_root [spine_build [lsort -real -index 0 $leaves]]
[$spine_root findITerm A] connect $clock_net
puts "cts: core_clk spine of $spine_count buffers to $partition_count partition pins at y $spine_y um"

# The top's registers hang on a root of their own, whose delay is matched
# to the partitions after the tree is built.
set register_root [odb::dbInst_create $block $spine_master core_clk_register_root]
set register_net  [odb::dbNet_create $block core_clock_registers]
$register_net setSigType CLOCK
[$register_root findITerm Y] connect $register_net
set mux_location {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_location [[$iterm getInst] getLocation]
    continue
  }
  if {[$iterm getInst] eq $spine_root} {
    continue
  }
  $iterm disconnect
  $iterm connect $register_net
}
[$register_root findITerm A] connect $clock_net
$register_root setLocation {*}$mux_location
$register_root setPlacementStatus PLACED

# Trees are built from the register root, reg_clk and every clock gate
# output, and nowhere else, so the spine is left as it stands.
set tree_roots [list core_clock_registers reg_clock]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_roots [$gated getName]
    }
  }
}
lappend clock_tree_options -clk_nets [join $tree_roots " "]
puts "cts: [llength $tree_roots] tree roots"

# ---------------------------------------------------------------- SRAM clocks
# The tree builder puts SRAMs and partitions on one macro tree and clocks
# the SRAMs well ahead of the flops around them. The SRAM clock pins are
# therefore taken off before the tree and hung on a leaf of the register
# tree afterwards, next to the flops that they exchange data with.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $macro_name} {
    continue
  }
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Nearest flop of the SRAM's own resequencer, whose tree is core_clk. The
# pin goes on the net above that flop's leaf buffer, one buffer earlier
# than the flops, because the macro's inputs need about 50 ps of hold and
# its setup paths have room to spare.
proc sram_clock_net {iterm} {
  set inst [$iterm getInst]
  set owner [lindex [split [$inst getName] .] 0]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_net NULL
  set best_distance -1
  foreach flop [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]] || ![string match $owner.* [$flop getName]]} {
      continue
    }
    set flop_box [$flop getBBox]
    set distance [expr {abs([$flop_box xMin] - $x) + abs([$flop_box yMin] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_net [[$flop findITerm CLK] getNet]
      set best_distance $distance
    }
  }
  if {$best_net eq "NULL"} {
    return NULL
  }
  foreach driver [$best_net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $best_net
}

# ---------------------------------------------------------------- balance
# The register root is delayed until the top's registers meet the mean of
# the partitions' registers: their pin arrival plus the view's insertion.
proc pin_arrival_ps {pin_name corner} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set late -1
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock key_corner edge
    if {$clock eq "core_clk" && $key_corner eq $corner && $edge eq "rise"} {
      set late [expr {$seconds * 1e12}]
    }
  }
  return $late
}

proc balance_gap_ps {} {
  global partition partition_insertion
  estimate_parasitics -placement
  set register_mean [expr {[dict get [lindex [::clock_arrival::measure core_clk] 2] SS] * 1e12}]
  set sum 0.0
  set count 0
  foreach inst [get_cells -filter "ref_name == $partition"] {
    set sum [expr {$sum + [pin_arrival_ps [get_full_name $inst]/core_clk SS]}]
    incr count
  }
  set partition_mean [expr {$sum / $count + $partition_insertion}]
  puts [format "cts: core_clk mean at SS, top registers %.1f ps, partition registers %.1f ps" \
    $register_mean $partition_mean]
  return [expr {$partition_mean - $register_mean}]
}

# One delay buffer in front of the given root buffer
proc balance_add {late_side index} {
  global block
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set input [$late_side findITerm A]
  set net [$input getNet]
  set delay [odb::dbInst_create $block $delay_master core_clk_balance_$index]
  set delay_net [odb::dbNet_create $block core_clk_balance_${index}_y]
  $delay_net setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delay_net
  $input connect $delay_net
  $delay setLocation {*}[$late_side getLocation]
  $delay setPlacementStatus PLACED
}

proc balance_core_clock {} {
  global block
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set root [$block findInst core_clk_register_root]
  set added 0
  set gap [balance_gap_ps]
  set wanted 1
  while {abs($gap) > 12.0 && $added < 40} {
    # The first buffer measures the step, and each later round adds as
    # many as the gap needs at the step last measured.
    if {$added > 0} {
      set step [expr {max(5.0, abs($previous_gap - $gap) / $wanted)}]
      set wanted [expr {max(1, round(abs($gap) / $step))}]
    }
    set previous_gap $gap
    set late_side [expr {$gap > 0 ? $root : $::spine_root}]
    for {set count 0} {$count < $wanted} {incr count} {
      balance_add $late_side $added
      incr added
    }
    set gap [balance_gap_ps]
  }
  puts [format "cts: %d balance buffers, gap %.1f ps" $added $gap]
}

proc level_after_tree {} {
  global sram_clock_pins
  balance_core_clock
  foreach iterm $sram_clock_pins {
    set net [sram_clock_net $iterm]
    if {$net eq "NULL"} {
      error "cts: no core_clk leaf near [[$iterm getInst] getName]"
    }
    $iterm connect $net
  }
  puts "cts: SRAM clock pins hung on the register tree"
}

# ---------------------------------------------------------------- lockup latches
# The stitch puts the lockup latch that ends each segment at the partition's
# scan_in pin, but clocks it from the segment's last flop, so its clock pin
# hung a long wire on that flop's leaf. The latch moves beside the flop and
# its output runs to the pin, and repair runs again on the new wires.
proc level_after_cts {} {
  global block hold_margin hold_buffer_percent
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        $inst setLocation {*}[[$iterm getInst] getLocation]
        incr moved
      }
    }
  }
  puts "cts: $moved lockup latches moved beside their drivers"
  detailed_placement
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  global_connect
}
