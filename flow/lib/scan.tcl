# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by placement
# ============================================================================

# ---------------------------------------------------------------- cells
# The lockup latch is open while its clock is low, so it holds the launching
# flop's value across the next rising edge of the other tree.
set scan_lockup_master DLLx1_ASAP7_75t_$primary_tag
set scan_output_buffer $min_buffer

# The reset synchronizers' DFFASRHQN have no twin and stay off the chains.
proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

# ============================================================================
# Flop swap
# ============================================================================
# odb swaps no master whose pin count differs, so each flop is rebuilt under
# its own name with the same connections and place.
proc scan_replace_flops {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan: the block has no scan_en port"
  }
  set enable_net [$enable_port getNet]

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set twin_name [scan_twin_name [$master getName]]
    if {$twin_name eq ""} {
      dict incr kept [$master getName]
      continue
    }
    set twin_master [$db findMaster $twin_name]
    if {$twin_master eq "NULL"} {
      error "scan: $twin_name is not in the libraries"
    }

    set name [$inst getName]
    set twin [odb::dbInst_create $block $twin_master scan_swap_$swapped]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SE] connect $enable_net

    if {[$inst isPlaced]} {
      lassign [$inst getLocation] x y
      $twin setOrient [$inst getOrient]
      $twin setLocation $x $y
      $twin setPlacementStatus [$inst getPlacementStatus]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $twin rename $name
    if {$group ne "NULL"} {
      $group addInst $twin
    }
    incr swapped
  }

  # ---------------------------------------------------------------- scan outputs
  # The RTL ties the scan outputs low, directly or through a buffer. The ties
  # are taken off here, before placement builds a timing graph, because the
  # resizer keeps driver pins from it across later edits.
  foreach port [$block getBTerms] {
    if {![string match {scan_out*} [$port getName]] || [$port getNet] eq "NULL"} {
      continue
    }
    set driver [scan_net_driver [$port getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {[string match TIE* [[$cell getMaster] getName]]} {
      scan_release $driver $port
      $port connect [odb::dbNet_create $block "scan_chain_[regsub -all {\W} [$port getName] _]"]
    } elseif {[regexp {^BUF} [[$cell getMaster] getName]] && [[$cell findITerm A] getNet] ne "NULL"} {
      set tie [scan_net_driver [[$cell findITerm A] getNet]]
      if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
        scan_release $tie [$cell findITerm A]
      }
    }
  }

  puts "scan: $swapped flops swapped to their scan twins, SE on scan_en"
  dict for {master_name count} $kept {
    puts "scan: $count $master_name kept off the chains"
  }
}

# ============================================================================
# Netlist helpers
# ============================================================================

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The chain starts behind the port buffer that placement gave the input.
proc scan_input_net {net} {
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return $net
  }
  set cell [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$cell getMaster] getName]]} {
    return $net
  }
  set output [$cell findITerm Y]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$cell getName]_scan_in"]
  }
  return [$output getNet]
}

# The buffer with an open input at the head of a chain of buffers
proc scan_open_buffer {driver} {
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    if {![regexp {^BUF} [[$cell getMaster] getName]]} {
      return NULL
    }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} {
      return $cell
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return $cell
    }
  }
  return NULL
}

# Tie load removal, and the tie once unused
proc scan_release {tie load} {
  set net [$tie getNet]
  $load disconnect
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $net
  }
}

# A tree is named by its root, the net above its clock gates and buffers.
proc scan_clock_root {inst} {
  global scan_roots
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  set leaf [$net getName]
  if {[dict exists $scan_roots $leaf]} {
    return [dict get $scan_roots $leaf]
  }
  while {1} {
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  dict set scan_roots $leaf [$net getName]
  scan_label_root [$net getName] $inst
  return [$net getName]
}

# Tree names for reports, from the loaded constraints
proc scan_label_root {root inst} {
  global scan_labels
  if {[dict exists $scan_labels $root]} {
    return
  }
  set label [string map {\\ {}} $root]
  if {![catch {get_property [sta::find_pin "[$inst getName]/CLK"] clocks} clocks] && [llength $clocks]} {
    set label [get_property [lindex $clocks 0] name]
  }
  dict set scan_labels $root $label
}

proc scan_is_first_stage {inst} {
  return [string match {*stage1_q*} [$inst getName]]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_pin_location {terminal} {
  set box [$terminal getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Elements: {inst x y root first_stage leaf}, where leaf is the clock net
# at the flop's own pin: after the tree, the net of its leaf buffer.
proc scan_elements {insts} {
  set elements {}
  foreach inst $insts {
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
    lassign [scan_centre $inst] x y
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend elements [list $inst $x $y [scan_clock_root $inst] [scan_is_first_stage $inst] $leaf]
  }
  return $elements
}

# A first synchronizer stage may feed only a flop, so a run that would end on
# one ends on the last other flop instead.
proc scan_fix_tail {elements} {
  for {set index [expr {[llength $elements] - 1}]} {$index >= 0} {incr index -1} {
    if {![lindex $elements $index 4]} {
      set last [lindex $elements $index]
      return [concat [lreplace $elements $index $index] [list $last]]
    }
  }
  error "scan: a run holds only first synchronizer stages"
}

# A strip that holds only first stages of some tree hands them to the
# nearest strip with another flop of that tree, so they never end a run.
proc scan_gather_first_stages {groups} {
  set homes {}
  set index 0
  foreach group $groups {
    foreach element $group {
      if {![lindex $element 4]} {
        dict set homes [lindex $element 3] $index 1
      }
    }
    incr index
  }

  set moves {}
  set kept_groups {}
  set index 0
  foreach group $groups {
    set kept {}
    foreach element $group {
      set root [lindex $element 3]
      if {[dict exists $homes $root $index]} {
        lappend kept $element
        continue
      }
      if {![dict exists $homes $root]} {
        error "scan: the tree $root holds only first synchronizer stages"
      }
      set target -1
      foreach home [dict keys [dict get $homes $root]] {
        if {$target < 0 || abs($home - $index) < abs($target - $index)} {
          set target $home
        }
      }
      dict lappend moves $target $element
    }
    lappend kept_groups $kept
    incr index
  }

  set result {}
  set index 0
  foreach group $kept_groups {
    if {[dict exists $moves $index]} {
      lappend group {*}[dict get $moves $index]
    }
    lappend result $group
    incr index
  }
  return $result
}

# ---------------------------------------------------------------- ordering
# One clock tree's flops in bands across the area they cover, alternating in
# direction, from the corner nearest the given point. The band height that
# gives the shortest wire for a uniform spread is sqrt(3 / density).
proc scan_serpentine {elements from} {
  global scan_row_height
  set xs {}
  set ys {}
  foreach element $elements {
    lappend xs [lindex $element 1]
    lappend ys [lindex $element 2]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x1 - $x0)) * max(1.0, double($y1 - $y0))}]
  set band [expr {sqrt(3.0 * $area / [llength $elements])}]
  set band [expr {max(1, round($band / $scan_row_height)) * $scan_row_height}]

  set best {}
  set best_distance -1
  foreach flip_y {0 1} {
    foreach flip_x {0 1} {
      set keyed {}
      foreach element $elements {
        lassign $element inst x y
        set row [expr {$flip_y ? ($y1 - $y) / $band : ($y - $y0) / $band}]
        set along [expr {$flip_x ? -$x : $x}]
        if {$row % 2} {
          set along [expr {-$along}]
        }
        lappend keyed [list $row $along $element]
      }
      set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
      set first [lindex $sorted 0 2]
      set distance [scan_distance [lrange $first 1 2] $from]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $sorted
      }
    }
  }
  return [lmap entry $best {lindex $entry 2}]
}

# ---------------------------------------------------------------- leaf ordering
# Chains are stitched once the trees stand. A link between two flops on
# one leaf net sees only that net's few picoseconds of skew, which the
# flop's clock-to-output covers, while a link between leaves can see the
# tree's whole skew and needs a hold buffer. So each tree's leaves are
# taken one after another in a serpentine over their centres, and each
# leaf's flops in a nearest-neighbour walk from where the last one ended.
proc scan_by_leaf {elements from} {
  set leaves {}
  foreach element $elements {
    dict lappend leaves [lindex $element 5] $element
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sx 0.0
    set sy 0.0
    foreach element $members {
      set sx [expr {$sx + [lindex $element 1]}]
      set sy [expr {$sy + [lindex $element 2]}]
    }
    set n [llength $members]
    lappend centres [list $leaf [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
  }
  set ordered {}
  foreach centre [scan_serpentine $centres $from] {
    set rest [dict get $leaves [lindex $centre 0]]
    while {[llength $rest]} {
      set best 0
      set best_distance -1
      set index 0
      foreach element $rest {
        set distance [scan_distance [lrange $element 1 2] $from]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set element [lindex $rest $best]
      set rest [lreplace $rest $best $best]
      lappend ordered $element
      set from [lrange $element 1 2]
    }
  }
  return $ordered
}

# Each tree in one run, west to east by centre, the largest last
proc scan_order {elements from} {
  set trees {}
  foreach element $elements {
    dict lappend trees [lindex $element 3] $element
  }
  set keyed {}
  dict for {root members} $trees {
    set sum 0.0
    foreach element $members {
      set sum [expr {$sum + [lindex $element 1]}]
    }
    lappend keyed [list $root [llength $members] [expr {$sum / [llength $members]}]]
  }
  set keyed [lsort -real -index 2 $keyed]
  set largest [lindex [lsort -integer -index 1 $keyed] end]
  set keyed [concat [lsearch -all -inline -not -exact $keyed $largest] [list $largest]]

  set ordered {}
  foreach entry $keyed {
    set run [scan_fix_tail [scan_by_leaf [dict get $trees [lindex $entry 0]] $from]]
    set from [lrange [lindex $run end] 1 2]
    lappend ordered {*}$run
  }
  return $ordered
}

# ---------------------------------------------------------------- connection
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc scan_add_lockup {name data_net clock_inst location} {
  global scan_lockup_master
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_master] $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$clock_inst findITerm CLK] getNet]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $output
}

# One chain from the net given, with a lockup latch at each change of tree
proc scan_connect {chain elements net from} {
  set entries {}
  set previous {}
  set lockups 0
  set wire 0
  foreach element $elements {
    lassign $element inst x y root
    if {[llength $previous] && [lindex $previous 3] ne $root} {
      set prior [lindex $previous 0]
      set location [list [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]]
      set name scan_lockup_${chain}_$lockups
      set net [scan_add_lockup $name $net $prior $location]
      lappend entries [list lockup $name [lindex $previous 3]]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst]
    set wire [expr {$wire + [scan_distance $from [list $x $y]]}]
    set from [list $x $y]
    lappend entries [list flop [$inst getName] $root]
    set previous $element
  }
  return [list $net $entries $lockups $wire $from]
}

# Scan output through the tie's old buffer or a new one
proc scan_drive_output {port_name net} {
  global scan_output_buffer
  lassign $scan_output_buffer buffer_master input_pin output_pin
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set driver [scan_net_driver $port_net]

  if {$driver eq "NULL"} {
    set name scan_out_buffer_[regsub -all {\W} $port_name _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
    [$buffer findITerm $output_pin] connect $port_net
    $buffer setLocation {*}[scan_pin_location $port]
    $buffer setPlacementStatus PLACED
  } elseif {[[[$driver getInst] getMaster] getName] eq $buffer_master &&
            [[[$driver getInst] findITerm $input_pin] getNet] eq "NULL"} {
    set buffer [$driver getInst]
  } elseif {[set open [scan_open_buffer $driver]] ne "NULL"} {
    # the RTL's buffer, behind the port buffer from placement
    set buffer $open
    set input_pin A
    set open_net [[$buffer findITerm A] getNet]
    if {$open_net ne "NULL"} {
      [$buffer findITerm A] disconnect
      if {![llength [$open_net getITerms]] && ![llength [$open_net getBTerms]]} {
        odb::dbNet_destroy $open_net
      }
    }
  } else {
    error "scan: $port_name is already driven by [[$driver getInst] getName], so the flops were not swapped by scan_replace_flops"
  }
  [$buffer findITerm $input_pin] connect $net
}

# ============================================================================
# Stitching
# ============================================================================
# Called once the clock trees are built, ahead of timing repair. A
# partition's flops form one chain per
# scan_in bit. At a level that holds hardened partitions, the level's own
# flops form one segment per partition, from the scan_in port that the RTL
# wires to the partition's scan_in[0], ending in a lockup latch at that pin.
proc scan_stitch {} {
  global build_dir report_dir scan_row_height scan_roots scan_labels
  set block [ord::get_db_block]
  set scan_roots {}
  set scan_labels {}
  set scan_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set flops {}
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      lappend flops $inst
    } elseif {[$master isBlock] && [$master findMTerm {scan_in[0]}] ne "NULL"} {
      lappend partitions $inst
    }
  }
  if {![llength $flops]} {
    error "scan: no scan flops to stitch"
  }
  set elements [scan_elements $flops]

  set chains {}
  if {![llength $partitions]} {
    # ---------------------------------------------------------------- partition chains
    set count 0
    while {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} {
      incr count
    }
    if {!$count} {
      error "scan: the block has no scan_in port"
    }
    set head [$block findBTerm {scan_in[0]}]
    set ordered [scan_order $elements [scan_pin_location $head]]

    # Equal cuts, each moved on while it would fall between two trees or
    # leave a first stage at a chain's end. The level above joins chain k to
    # chain k+1 directly, so they must meet inside one tree.
    set total [llength $ordered]
    set cuts {0}
    for {set chain 1} {$chain < $count} {incr chain} {
      set cut [expr {max([lindex $cuts end] + 1, round(double($chain) * $total / $count))}]
      while {$cut < $total - 1 &&
             ([lindex $ordered $cut-1 4] || [lindex $ordered $cut-1 3] ne [lindex $ordered $cut 3])} {
        incr cut
      }
      lappend cuts $cut
    }
    lappend cuts $total

    # chains from scan_in to scan_out
    for {set chain 0} {$chain < $count} {incr chain} {
      set members [lrange $ordered [lindex $cuts $chain] [expr {[lindex $cuts $chain+1] - 1}]]
      set input  [$block findBTerm "scan_in\[$chain\]"]
      set output_name "scan_out\[$chain\]"
      set net [$input getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
      }
      set net [scan_input_net $net]
      lassign [scan_connect $chain $members $net [scan_pin_location $input]] net entries lockups wire from
      scan_drive_output $output_name $net
      set wire [expr {$wire + [scan_distance $from [scan_pin_location [$block findBTerm $output_name]]]}]
      lappend chains [list $chain [$input getName] $output_name $entries $lockups $wire]
    }
  } else {
    # ---------------------------------------------------------------- segments ahead of partitions
    # The floorplan keeps the scan inputs free of buffers until now.
    foreach net [$block getNets] {
      if {[string match {scan_in*} [$net getName]]} {
        $net setDoNotTouch 0
      }
    }
    # Partitions and flops are both taken west to east, so each segment
    # holds the flops in the strip nearest its partition.
    set keyed {}
    foreach partition $partitions {
      lappend keyed [list $partition [lindex [scan_centre $partition] 0]]
    }
    set partitions [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
    set by_x [lsort -integer -index 1 $elements]
    set count [llength $partitions]
    set total [llength $by_x]
    set groups {}
    for {set rank 0} {$rank < $count} {incr rank} {
      lappend groups [lrange $by_x [expr {$rank * $total / $count}] [expr {($rank + 1) * $total / $count - 1}]]
    }
    set groups [scan_gather_first_stages $groups]

    for {set rank 0} {$rank < $count} {incr rank} {
      set partition [lindex $partitions $rank]
      set pin [$partition findITerm {scan_in[0]}]
      set net [$pin getNet]
      set input ""
      if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
          set input $bterm
        }
      }
      if {$input eq ""} {
        error "scan: [$partition getName]/scan_in\[0\] is not wired to a scan_in port"
      }
      regexp {\[(\d+)\]} [$input getName] -> chain
      set output_name "scan_out\[$chain\]"

      # segment from scan_in to the partition
      set members [scan_order [lindex $groups $rank] [scan_pin_location $input]]
      $pin disconnect
      lassign [scan_connect $chain $members $net [scan_pin_location $input]] net entries lockups wire from

      # The partition's trees are never the level's own, so every segment
      # ends in a lockup latch clocked by its last flop.
      set last_element [lindex $members end]
      set pin_location [scan_pin_location $pin]
      set name scan_lockup_${chain}_$lockups
      set net [scan_add_lockup $name $net [lindex $last_element 0] $pin_location]
      $pin connect $net
      lappend entries [list lockup $name [lindex $last_element 3]]
      lappend entries [list partition [$partition getName] [[$partition getMaster] getName]]
      incr lockups
      set wire [expr {$wire + [scan_distance $from $pin_location]}]
      lappend chains [list $chain [$input getName] $output_name $entries $lockups $wire]
    }
    set chains [lsort -integer -index 0 $chains]
  }

  scan_write_chains $chains
}

# ---------------------------------------------------------------- chain report and list
proc scan_write_chains {chains} {
  global build_dir report_dir scan_labels
  set dbu [[ord::get_db_block] getDefUnits]

  set list_file [open $build_dir/scan_chains.tsv w]
  puts $list_file "# chain\tposition\tkind\tname\tdetail"
  set report [open $report_dir/scan_chains.txt w]
  puts $report [format "%-6s %-12s %-12s %7s %8s %6s %10s" \
    chain input output flops lockups trees "wire (um)"]

  set total_flops 0
  set total_lockups 0
  set lengths {}
  set transitions {}
  foreach chain $chains {
    lassign $chain index input output entries lockups wire
    set position 0
    puts $list_file "$index\t$position\tinput\t$input\t-"
    set flops 0
    set trees {}
    foreach entry $entries {
      lassign $entry kind name root
      incr position
      puts $list_file "$index\t$position\t$kind\t$name\t$root"
      if {$kind eq "flop"} {
        incr flops
        if {[lindex $trees end] ne $root} {
          lappend trees $root
        }
      } elseif {$kind eq "lockup"} {
        lappend transitions [list $index $name $root]
      }
    }
    incr position
    puts $list_file "$index\t$position\toutput\t$output\t-"
    puts $report [format "%-6d %-12s %-12s %7d %8d %6d %10.1f" \
      $index $input $output $flops $lockups [llength $trees] [expr {double($wire) / $dbu}]]
    incr total_flops $flops
    incr total_lockups $lockups
    lappend lengths $flops
  }
  close $list_file

  puts $report [format "%-6s %-12s %-12s %7d %8d" total "" "" $total_flops $total_lockups]
  puts $report ""
  puts $report "Clock trees in chain order:"
  foreach chain $chains {
    set labels {}
    foreach entry [lindex $chain 3] {
      lassign $entry kind name root
      if {$kind eq "partition"} {
        lappend labels "$name (partition chains 0 to 3)"
      } elseif {$kind eq "flop" && [lindex $labels end] ne [dict get $scan_labels $root]} {
        lappend labels [dict get $scan_labels $root]
      }
    }
    puts $report [format "  chain %-3d %s" [lindex $chain 0] [join $labels " > "]]
  }
  puts $report ""
  puts $report "Lockup latches, each clocked by the tree that it leaves:"
  foreach transition $transitions {
    lassign $transition index name root
    puts $report [format "  chain %-3d %-22s %s" $index $name [dict get $scan_labels $root]]
  }
  close $report

  puts [format "scan: %d chains, %d flops, lengths %d to %d, %d lockup latches" \
    [llength $chains] $total_flops [tcl::mathfunc::min {*}$lengths] \
    [tcl::mathfunc::max {*}$lengths] $total_lockups]
}
