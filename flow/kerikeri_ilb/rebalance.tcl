# ============================================================================
# rebalance.tcl
# The top's register regions balanced again on the global routes
# ============================================================================
#
# The clock stage balances each register region's root against its
# partitions on placement estimates of the spine wires. The global routes
# make the spine slower than that estimate (run T29: the root's west branch
# 102 ps at FF at the clock stage, 183 ps on the global routes, 225 ps
# routed), while the central region hangs on the root net through a chain
# of balance buffers, which is cell delay and does not grow. The central
# registers then run ahead of their neighbours (T30: region roots 294 ps
# against 361 to 386 ps at FF on the global routes), and the worst hold of
# the top lies between them. Here each region is measured again on the
# global routes, and every region is delayed by buffers in front of its
# root until its registers meet the latest region or partition mean; a
# region can only be made later, so the latest one sets the target.
#
# The step is measured on the buffer that drives the root, balance or
# rebalance, and a region is raised only when it lies more than half a step
# early. In run T44 the step fell back to 20 ps on the rebalance buffers,
# against a true 25 to 29 ps at SS. One region then overshot by 57 ps,
# became the next round's target, and the top's registers ended 111 ps later
# than in T42 (insertion 995.2 ps, hierarchy skew 265.4 ps). Aiming at the
# partitions alone was tried in run T45: on the global routes the central
# regions stood 33 ps past the latest partition mean and another 44 ps
# after the earliest region, which only a common target closes.

# Clock arrival of a pin at one corner, in ps (-1 where the pin has none)
proc rebalance_arrival_ps {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq ""} {
    return -1
  }
  set late -1
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock key_corner edge
    if {$clock eq "core_clk" && $key_corner eq $corner && $edge eq "rise"} {
      set late [expr {$seconds * 1e12}]
    }
  }
  return $late
}

# Mean insertion of the partition's own core_clk tree, from its SS view, as
# the clock stage takes it
proc rebalance_partition_insertion {} {
  set view_file [open [lindex [level_libs SS] 0]]
  set view_text [read $view_file]
  close $view_file
  set early 0.0
  set late  0.0
  regexp {pin\("core_clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
    $view_text -> early
  regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
    $view_text -> late
  if {$late <= 0.0} {
    error "rebalance: no core_clk insertion delay in the partition's SS view"
  }
  return [expr {($early + $late) / 2}]
}

proc rebalance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Region index of a clock net, found by walking up the tree to a region
# root's output net; "" for a net outside the regions
proc rebalance_region_of {net} {
  global rebalance_cache rebalance_root_nets
  set path {}
  set result ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[dict exists $rebalance_cache $name]} {
      set result [dict get $rebalance_cache $name]
      break
    }
    lappend path $name
    if {[dict exists $rebalance_root_nets $name]} {
      set result [dict get $rebalance_root_nets $name]
      break
    }
    set driver [rebalance_driver $net]
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach name $path {
    dict set rebalance_cache $name $result
  }
  return $result
}

# Partition core_clk pins on the spine node that a region root hangs on,
# through its balance buffers; every partition's pin for the central region
proc rebalance_partition_pins {root} {
  global partition
  set net [[$root findITerm A] getNet]
  for {set depth 0} {$depth < 128 && $net ne "NULL"} {incr depth} {
    if {[string match core_clk_spine_*_y [$net getName]]} {
      break
    }
    set driver [rebalance_driver $net]
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  # The partition pins hang on the spine node directly or behind a buffer
  # of their own.
  set pins {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set loads [list $iterm]
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match core_clk_spine_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          set loads [$output getITerms]
        }
      }
      foreach load $loads {
        if {[[[$load getInst] getMaster] getName] eq $partition} {
          lappend pins [[$load getInst] getName]/core_clk
        }
      }
    }
  }
  if {![llength $pins]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $partition} {
        lappend pins [$inst getName]/core_clk
      }
    }
  }
  return $pins
}

proc rebalance_regions {tag} {
  global rebalance_cache rebalance_root_nets
  set block [ord::get_db_block]
  set insertion [rebalance_partition_insertion]
  set rebalance_cache [dict create]
  set rebalance_root_nets [dict create]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^core_clk_region_root_(\d+)$} [$inst getName] -> index]} {
      dict set roots $index $inst
      dict set rebalance_root_nets [[[$inst findITerm Y] getNet] getName] $index
    }
  }
  sta::worst_slack_cmd max
  set sums   [dict create]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set region [rebalance_region_of [$clock_pin getNet]]
    if {$region eq ""} {
      continue
    }
    set arrival [rebalance_arrival_ps [$inst getName]/CLK SS]
    if {$arrival < 0} {
      continue
    }
    dict incr counts $region
    dict set sums $region [expr {([dict exists $sums $region] ? [dict get $sums $region] : 0.0) + $arrival}]
  }

  # Each region and its partitions are measured first. Delay can only be
  # added, so every region is brought to the latest of all: the regions
  # then meet each other, and the partitions lie at most that far behind.
  set measured_regions {}
  set target 0.0
  foreach index [lsort -integer [dict keys $roots]] {
    if {![dict exists $counts $index]} {
      continue
    }
    set root [dict get $roots $index]
    set register_mean [expr {[dict get $sums $index] / [dict get $counts $index]}]
    set pins [rebalance_partition_pins $root]
    set partition_mean 0.0
    foreach pin $pins {
      set partition_mean [expr {$partition_mean + ([rebalance_arrival_ps $pin SS] + $insertion) / [llength $pins]}]
    }
    set target [expr {max($target, $register_mean, $partition_mean)}]
    lappend measured_regions [list $index $root $register_mean $partition_mean]
  }

  foreach region $measured_regions {
    lassign $region index root register_mean partition_mean
    set gap [expr {$target - $register_mean}]
    # The step is the SS delay of the balance or rebalance buffer that
    # drives the root, where there is one.
    set step 25.0
    set driver [rebalance_driver [[$root findITerm A] getNet]]
    if {$driver ne "" && [regexp {^core_clk_(re)?balance_} [$driver getName]]} {
      set measured [expr {[rebalance_arrival_ps [$driver getName]/Y SS] - [rebalance_arrival_ps [$driver getName]/A SS]}]
      if {$measured > 5.0} {
        set step $measured
      }
    }
    set added 0
    if {$gap > $step / 2} {
      set added [expr {min(20, int(round($gap / $step)))}]
    }
    lassign [$root getLocation] x y
    for {set count 0} {$count < $added} {incr count} {
      set net [[$root findITerm A] getNet]
      set untouchable [$net isDoNotTouch]
      $net setDoNotTouch 0
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$root getName]/A] \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] \
        -buffer_name core_clk_rebalance_${index}_$count -net_name core_clk_rebalance_${index}_${count}_y
      $net setDoNotTouch $untouchable
      [[$root findITerm A] getNet] setSigType CLOCK
    }
    puts [format "%-10s region %d: %d registers at %.1f ps, partitions %.1f ps, target %.1f ps, %d buffers of %.1f ps added" \
      $tag $index [dict get $counts $index] $register_mean $partition_mean $target $added $step]
  }
  global_connect
}

# ---------------------------------------------------------------- root split
# The tree builder gave the central regions' first buffer 32 loads: in
# run T37 (sign-off S21) clkbuf_0_core_clock_region_4 drove 130 fF across
# 64 um, its loads' inputs saw up to 328 ps of slew at SS against the
# 320 ps limit, and the static drop peaked on that cell. A first buffer
# with more than 16 loads gets a twin of the same size on the same input
# net, which takes the eastern half of the loads and stands at their
# centroid. Both then carry half the load, so the region's arrival moves
# only by the change in load, which the balance after it measures.
proc split_region_roots {tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_0_core_clock_region_(\d+)$} [$inst getName] -> index]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= 16} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set east [lrange $loads [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $east {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set twin [odb::dbInst_create $block $master core_clk_region_split_$index]
    set net [odb::dbNet_create $block core_clock_region_${index}_east]
    $net setSigType CLOCK
    if {[$output getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$output getNonDefaultRule]
    }
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $net
    foreach load $east {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    $twin setLocation [expr {$sum_x / [llength $east]}] [expr {$sum_y / [llength $east]}]
    $twin setPlacementStatus PLACED
    puts [format "%-10s region %s: first buffer split, %d of %d loads on %s" \
      $tag $index [llength $east] [llength $loads] [$twin getName]]
  }
  global_connect
}
