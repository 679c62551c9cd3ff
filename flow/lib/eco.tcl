# ============================================================================
# eco.tcl
# Repair round on the routed database
# ============================================================================

source flow/lib/common.tcl
source flow/lib/checks.tcl

# A round runs in one mode, from one database to the next.
set mode $::env(ECO_MODE)
set from $::env(ECO_FROM)
set to   $::env(ECO_TO)
# A hold round runs in shift again, on the parasitics of the shift round's
# routed result, and repairs hold only. The shift round works on estimates
# for the wires that it adds: after run P7's shift round, which read every
# hold path met at 5 ps of margin, the routed result read -22.8 ps at SS
# (scan_in[0] into lane 0's first chain flop, behind the scan_clk delay
# chain of the same round).
set hold_round [expr {$mode eq "hold"}]
if {$hold_round} {
  set mode shift
}
# A cleanup round changes wiring only, and reports func timing before and
# after it.
set clean_round [expr {$mode eq "clean"}]
if {$clean_round} {
  set mode func
}
# A merge session (ECO_MODE=merge) writes the parasitics of a guides
# round's result for the round after it, and changes nothing.
set merge_session [expr {$mode eq "merge"}]
if {$merge_session} {
  set mode func
}
# A round routes the nets that it changed, unless its result is routed again
# in full by the stage after it (ECO_ROUTE=guides).
set eco_detailed_route 1
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "guides"} {
  set eco_detailed_route 0
}

# ---------------------------------------------------------------- level settings
set eco_hold_margin      5
set eco_hold_round_margin ""
set eco_setup_margin     0
set eco_neighbour_margin -1
set eco_route_iterations 12
set eco_release_margin   0.0
set eco_violation_rules  keep
set eco_gray_endpoints   {}
set eco_gray_spread      80
set eco_side_buffer      $port_buffer
set eco_scan_clock       ""
set eco_scan_early_trees {}
set eco_scan_late_tree   ""
set eco_delay_buffer     [lindex $min_buffer 0]
set eco_scan_wire_delay  0.0
set eco_gray_shift_hold  0.0
set eco_gray_shift_chain 3
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}
if {$hold_round && $eco_hold_round_margin ne ""} {
  set eco_hold_margin $eco_hold_round_margin
}

read_physical

proc define_extraction_corner {} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
}

# ---------------------------------------------------------------- parasitics of the input
# Extraction reorders every wire and drops the router's patches, so the
# routed database is extracted in a session of its own, and every round
# hands the parasitics of what it saved to the next.
if {$mode eq "extract"} {
  load_stage $from
  define_extraction_corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$from.spef
  exit
}

read_timing {SS FF}
load_stage $from
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::flow_scan_en_free 1
}
read_constraints $mode
set_propagated_clock [all_clocks]
set_parasitic_model
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set block [ord::get_db_block]

# ---------------------------------------------------------------- extracted timing
# The input's parasitics are sign-off's own when ECO_SPEF names them
# (CORNER stands for the corner), else those that the previous session
# wrote. The result is extracted after it is saved.
proc read_parasitics {tag} {
  global build_dir platform_dir from to
  if {$tag eq "before"} {
    set spef $build_dir/$from.spef
    if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
      set spef $::env(ECO_SPEF)
    }
    foreach corner {SS FF} {
      set file [string map [list CORNER $corner] $spef]
      if {![file exists $file]} {
        error "eco: no parasitics $file of $from"
      }
      read_spef -corner $corner $file
    }
    return
  }
  define_extraction_corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$to.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$to.spef
  }
}

# A round that leaves its changed nets to the full route after the last
# round (ECO_ROUTE=guides) saves them without wires. The round after it
# times its input on the extraction of the wired nets and on the global
# routes of the others, merged into one file (flow/lib/spef_merge.py) by a
# session of its own (ECO_MODE=merge): within the round that made the
# changes, the estimate wrote only the nets that the round itself had
# changed (7,560 of 8,948 unwired nets went without parasitics in run
# T40's shift round), and a round that estimated and then read the merged
# file stopped in its repairs on an inconsistent parasitics state (run T41).
proc mixed_parasitics {stage} {
  global build_dir platform_dir
  set unwired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unwired [$net getName]
    }
  }
  foreach file [glob -nocomplain $build_dir/$stage.global*.spef] {
    file delete $file
  }
  estimate_parasitics -global_routing -spef_file $build_dir/$stage.global.spef
  set estimated [glob -nocomplain $build_dir/$stage.global*SS*.spef]
  if {[llength $estimated] != 1} {
    error "eco: no single global-route estimate for SS among [glob -nocomplain $build_dir/$stage.global*.spef]"
  }
  define_extraction_corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.wired.spef
  set names [open $build_dir/$stage.unwired.txt w]
  puts $names [join $unwired "\n"]
  close $names
  puts [exec python3 flow/lib/spef_merge.py $build_dir/$stage.wired.spef [lindex $estimated 0] \
    $build_dir/$stage.unwired.txt $build_dir/$stage.spef]
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$stage.spef
  }
  puts [format "%-10s %d nets timed on global routes, the rest on extraction" $stage [llength $unwired]]
}

# The path queries below read the timing graph as it stands, so it is
# brought up to date after every change first.
proc update_arrivals {} {
  sta::worst_slack_cmd max
}

# Latest arrival of the first stage of each Gray bus, by bus (ps).
proc gray_arrivals {} {
  global eco_gray_endpoints
  set buses [dict create]
  if {![llength $eco_gray_endpoints]} {
    return $buses
  }
  update_arrivals
  foreach endpoint [get_pins -quiet -hierarchical $eco_gray_endpoints] {
    set path [sta::vertex_worst_arrival_path [lindex [$endpoint vertices] 0] max]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    regsub {stage1_q.*} [get_full_name $endpoint] {} bus
    dict lappend buses $bus [list $endpoint [expr {[$path arrival] * 1e12}]]
  }
  return $buses
}

proc gray_spread {bits} {
  set arrivals [lmap bit $bits {lindex $bit 1}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc report_round {tag} {
  global to mode report_dir
  report_stage_timing ${to}_$tag
  foreach corner {SS FF} {
    puts [format "%-10s %-6s %-5s setup %s %8.1f ps   hold %s %8.1f ps" $to $tag $mode \
      $corner [sta::worst_slack -max -corner $corner] $corner [sta::worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -violators > $report_dir/$to.$tag.electrical.rpt
  set slews 0
  set file [open $report_dir/$to.$tag.electrical.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match *VIOLATED* $line]} {
      incr slews
    }
  }
  close $file
  puts [format "%-10s %-6s %-5s %d slew and capacitance violations" $to $tag $mode $slews]
  dict for {bus bits} [gray_arrivals] {
    puts [format "%-10s %-6s %-5s Gray %-40s spread %6.1f ps" $to $tag $mode $bus [gray_spread $bits]]
  }
}

if {$merge_session} {
  mixed_parasitics $from
  exit
}
read_parasitics before
report_round before

# ---------------------------------------------------------------- net signatures
# A net is rerouted when its pins change or any of its cells moves.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

array set before {}
foreach net [signal_nets] {
  set before([$net getName]) [net_signature $net]
}

array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- repair procedures
proc pin_location {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set box [$inst getBBox]
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Each Gray bit's source flop and inverter drive only the next cell on the
# way to the first stage. Their other loads go behind a buffer.
proc isolate_gray_bits {} {
  global eco_gray_spread eco_side_buffer
  set count 0
  dict for {bus bits} [gray_arrivals] {
    if {[gray_spread $bits] <= $eco_gray_spread} {
      continue
    }
    foreach bit $bits {
      set endpoint [lindex $bit 0]
      update_arrivals
      set path [sta::vertex_worst_arrival_path [lindex [$endpoint vertices] 0] max]
      # The path's pins run from the endpoint back to the source register.
      set pins [$path pins]
      for {set index 1} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set next [lindex $pins [expr {$index - 1}]]
        set source [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        set net [get_nets -of_objects $pin]
        set side {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {[get_full_name $load] ne [get_full_name $next]} {
            lappend side $load
          }
        }
        set names [list -buffer_name gray_side -net_name gray_side_net -location [pin_location $pin]]
        if {[llength $side] == 1} {
          insert_buffer -buffer_cell $eco_side_buffer -load_pins $side {*}$names
          incr count
        } elseif {[llength $side] > 1} {
          insert_buffer -buffer_cell $eco_side_buffer -net $net -load_pins $side {*}$names
          incr count
        }
        if {[$source isSequential]} {
          break
        }
      }
    }
  }
  puts "eco: $count Gray side loads moved behind buffers"
}

# In shift, every first stage of a Gray bus gets the same short chain of
# delay buffers on D once any bit of the bus has less hold slack than the
# margin (ps), since the hold repair works on estimates made before the
# scan_clk chains are routed. The whole bus is delayed, so its spread in
# func stays as it was.
proc gray_shift_hold {} {
  global eco_gray_endpoints eco_gray_shift_hold eco_gray_shift_chain eco_delay_buffer
  if {$eco_gray_shift_hold <= 0.0} {
    return
  }
  sta::worst_slack_cmd min
  set buses [dict create]
  foreach endpoint [get_pins -quiet -hierarchical $eco_gray_endpoints] {
    regsub {stage1_q.*} [get_full_name $endpoint] {} bus
    dict lappend buses $bus [list [get_full_name $endpoint] [get_property $endpoint slack_min]]
  }
  set count 0
  dict for {bus bits} $buses {
    set worst [tcl::mathfunc::min {*}[lmap bit $bits {lindex $bit 1}]]
    if {$worst >= $eco_gray_shift_hold} {
      continue
    }
    foreach bit $bits {
      set name [lindex $bit 0]
      for {set step 0} {$step < $eco_gray_shift_chain} {incr step} {
        insert_buffer -buffer_cell $eco_delay_buffer -load_pins [get_pins $name] \
          -buffer_name gray_hold -net_name gray_hold_net -location [pin_location [get_pins $name]]
      }
    }
    puts [format "eco: %-48s shift hold %6.1f ps, %d bits delayed by %d buffers" \
      $bus $worst [llength $bits] $eco_gray_shift_chain]
    incr count
  }
  puts "eco: $count Gray buses delayed for shift hold"
}

# Latest rising arrival of the clock at a register clock pin (ps).
proc clock_arrival {pin} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\^ \(clock prop} [$path tag]] && ($arrival eq "" || [$path arrival] > $arrival)} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrival
}

proc mean_arrival {pins} {
  update_arrivals
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Registers behind each tree's root net, found on their clock paths.
proc tree_registers {tree_nets} {
  set roots {}
  foreach net [get_nets -quiet $tree_nets] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set roots [get_full_name $pin] [get_full_name $net]
    }
  }
  set registers [dict create]
  update_arrivals
  foreach pin [sta::all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    foreach step [$path pins] {
      set name [get_full_name $step]
      if {[dict exists $roots $name]} {
        dict lappend registers [dict get $roots $name] $pin
        break
      }
    }
  }
  return $registers
}

# The scan input of each early tree's clock mux gets delay buffers, one at
# a time, until the tree's mean arrival is within half a buffer of the
# late tree's. The new nets have no wires yet, so each buffer is counted
# with the level's allowance for its wire on top.
proc balance_scan_trees {} {
  global eco_scan_clock eco_scan_early_trees eco_scan_late_tree eco_delay_buffer eco_scan_wire_delay
  if {$eco_scan_clock eq "" || ![llength $eco_scan_early_trees]} {
    return
  }
  set registers [tree_registers [concat $eco_scan_early_trees $eco_scan_late_tree]]
  set late_net [get_full_name [get_nets $eco_scan_late_tree]]

  # Each new buffer takes the parasitics off the shared scan leg, which
  # moves the late tree too, so its mean is taken again at every step from
  # a sample of its registers.
  set late_pins {}
  set late_all [dict get $registers $late_net]
  set stride [expr {max(1, [llength $late_all] / 400)}]
  for {set index 0} {$index < [llength $late_all]} {incr index $stride} {
    lappend late_pins [lindex $late_all $index]
  }
  puts [format "eco: %s tree %s mean arrival %.1f ps" $eco_scan_clock $late_net [mean_arrival $late_pins]]
  foreach net [get_nets $eco_scan_early_trees] {
    set name [get_full_name $net]
    set mux [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set scan_pin ""
    foreach pin [get_pins -of_objects $mux -filter "direction == input"] {
      foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $eco_scan_clock} {
          set scan_pin $pin
        }
      }
    }
    if {$scan_pin eq ""} {
      error "eco: no $eco_scan_clock input on the mux of $name"
    }
    set pins [dict get $registers $name]
    set start [expr {[mean_arrival $late_pins] - [mean_arrival $pins]}]
    set gap $start
    set added 0
    set step 0.0
    while {$gap - $added * $eco_scan_wire_delay > (max($step, 0.0) + $eco_scan_wire_delay) / 2} {
      insert_buffer -buffer_cell $eco_delay_buffer -load_pins $scan_pin -location [pin_location $scan_pin] \
        -buffer_name scan_delay -net_name scan_delay_net
      set next [expr {[mean_arrival $late_pins] - [mean_arrival $pins]}]
      set step [expr {$gap - $next}]
      set gap $next
      incr added
      if {$added >= 40} {
        error "eco: delay on the scan input of $name does not converge"
      }
    }
    set gap [expr {$gap - $added * $eco_scan_wire_delay}]
    puts [format "eco: %-40s %2d delay buffers, gap to %s %.1f -> %.1f ps" $name $added $late_net $start $gap]
  }
}

# ---------------------------------------------------------------- held wiring
# The detailed router revisits every wire that it finds in the database,
# and on this database that undid thousands of clean routes. Every net that
# keeps its wires is therefore handed to it as special wiring, which it
# treats as fixed, and gets its own wires, guides and pins back afterwards.
# The held nets' instance pins are disconnected meanwhile: the router
# crashed writing access points for instance pins on special nets.
proc wire_shapes {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc near_violation {shapes boxes} {
  foreach shape $shapes {
    lassign [lrange $shape end-3 end] x0 y0 x1 y1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
        return 1
      }
    }
  }
  return 0
}

# After run P8's rounds, 85 of sign-off's 102 corner spacings paired a net
# that a round had routed with one that it held as special wiring. With
# eco_neighbour_margin at 0 or more, every net with a shape on the same
# layer in a 1 um bin of the routed nets' guides stays ordinary wiring, which
# the router checks and may route again (run P9).
proc guide_bins {nets margin} {
  set bin [um_to_dbu 1.0]
  set bins {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set x0 [expr {([$box xMin] - $margin) / $bin}]
      set x1 [expr {([$box xMax] + $margin) / $bin}]
      set y0 [expr {([$box yMin] - $margin) / $bin}]
      set y1 [expr {([$box yMax] + $margin) / $bin}]
      for {set x $x0} {$x <= $x1} {incr x} {
        for {set y $y0} {$y <= $y1} {incr y} {
          dict set bins $layer,$x,$y 1
        }
      }
    }
  }
  return $bins
}

proc near_bins {wire bins} {
  set bin [um_to_dbu 1.0]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      continue
    }
    lassign $shape kind layer x0 y0 x1 y1
    set name [$layer getName]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {[dict exists $bins $name,$x,$y]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Every other net keeps its wires as special wiring while the listed nets
# are routed, and gets them back afterwards.
proc route_again {redo tag} {
  global block eco_route_iterations eco_neighbour_margin report_dir to
  set held {}
  set neighbours 0
  set margin [expr {$eco_neighbour_margin < 0 ? -1 : [um_to_dbu $eco_neighbour_margin]}]
  set bins [expr {$margin >= 0 ? [guide_bins $redo $margin] : {}}]
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {[lsearch -exact $redo $net] >= 0} {
      odb::dbWire_destroy $wire
      continue
    }
    if {$margin >= 0 && [near_bins $wire $bins]} {
      incr neighbours
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    # The top's spine nets and buffers are untouchable, which stops the
    # disconnect (ODB-0372), so that is lifted until the pins are back.
    set untouchable {}
    if {[$net isDoNotTouch]} {
      lappend untouchable $net
      $net setDoNotTouch 0
    }
    set terms [$net getITerms]
    foreach iterm $terms {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        lappend untouchable $inst
        $inst setDoNotTouch 0
      }
      $iterm disconnect
    }
    $net setSpecial
    lappend held [list $net $wire $guides $terms $untouchable]
  }
  puts [format "%-10s %s: %d nets to route again, %d held, %d neighbours kept as ordinary wiring" $to $tag [llength $redo] [llength $held] $neighbours]

  set violations 0
  if {[llength $redo]} {
    detailed_route -droute_end_iter $eco_route_iterations -output_drc $report_dir/$to.$tag.drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
  } else {
    close [open $report_dir/$to.$tag.drc.rpt w]
  }

  set restore_untouchable {}
  foreach item $held {
    lassign $item net wire guides terms untouchable
    $net destroySWires
    $net clearSpecial
    foreach iterm $terms {
      $iterm connect $net
    }
    lappend restore_untouchable {*}$untouchable
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested to_term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      if {$to_term} {
        $restored setIsConnectedToTerm 1
      }
    }
  }
  foreach object $restore_untouchable {
    $object setDoNotTouch 1
  }
  return $violations
}

# ---------------------------------------------------------------- cleanup
# The router's own count misses violations that its checker finds on the
# saved database: after run P7's rounds, which the router ended with none,
# the checker found 165 corner-spacing violations between two signal nets
# (sign-off's routing check 123). A cleanup round checks its input database
# with the router's checker and routes both nets of every violation between
# two signal nets again. The check reads the saved database in a session of
# its own: run in the session that had just routed, it wrote an empty
# report where a new session found 209 violations (run P8). In P8 one round
# took the violations between two signal nets from 206 to 124, and 54 of
# the 183 markers then left lay between two nets that the same pass had
# routed, so rounds reduce them but need not end them. Two rounds took
# sign-off's routing count from 131 (S5) to 127 (S6) and cost 0.1 ps of
# setup, so the round is not in the make chain; it stays for diagnosis
# (ECO_MODE=clean).
proc marker_nets {report} {
  global block
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  set kinds [dict create]
  set pairs 0
  foreach {match kind sources} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)} $text] {
    set found {}
    foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend found $net
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] < 2} {
      continue
    }
    dict incr kinds $kind
    incr pairs
    foreach net $found {
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return [list $pairs $kinds $nets]
}

proc fresh_check {odb} {
  global report_dir to
  set report $report_dir/$to.check.rpt
  set log    $report_dir/$to.check.log
  set script $report_dir/$to.check.tcl
  file delete -force $report
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "drt::check_drc -output_file $report -marker_name eco_check"
  puts $file "puts \"MARKERS \[\[\[ord::get_db_block\] findMarkerCategory eco_check\] getMarkerCount\]\""
  close $file
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $script > $log 2>@1
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {MARKERS (\d+)} $text -> markers]} {
    error "eco: the check printed no marker count ($log)"
  }
  if {![file exists $report]} {
    error "eco: the check wrote no report ($report)"
  }
  set file [open $report]
  set listed [regexp -all {violation type:} [read $file]]
  close $file
  if {$listed != $markers} {
    error "eco: the check lists $listed violations of $markers markers"
  }
  return $report
}

# One cleanup round a session: a second detailed route in the session that
# had routed once stopped on guides that it took as unconnected (DRT-0218,
# run P8).
if {$clean_round} {
  set report [fresh_check $build_dir/$from.odb]
  lassign [marker_nets $report] pairs kinds nets
  puts [format "%-10s check: %d violations between two signal nets %s, %d nets" $to $pairs $kinds [llength $nets]]
  set violations [route_again $nets clean]
  file copy -force $report_dir/$to.clean.drc.rpt $report_dir/$to.drc.rpt
} else {
  # ---------------------------------------------------------------- repairs
  remove_fillers
  global_route -start_incremental
  if {$mode eq "func"} {
    # A level may first correct its clock on the routed parasitics.
    if {[info procs level_eco_func] ne ""} {
      level_eco_func
    }
    repair_design
    isolate_gray_bits
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $eco_hold_margin
  } else {
    # Case analysis hides the static test nets from repair_design, which
    # then leaves the scan_mode fanout with slews over the limit.
    unset_case_analysis [get_ports scan_mode]
    repair_design
    set_case_analysis 1 [get_ports scan_mode]
    balance_scan_trees
    repair_timing -hold -hold_margin $eco_hold_margin
    gray_shift_hold
  }

  # Unchanged cells are locked while the new and resized ones are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)] \
        && $master_before($name) eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ---------------------------------------------------------------- wires to redo
  # Nets whose pins changed, the nets of the router's leftovers in the input
  # database and every net that passes close to them lose their wires.
  set redo {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![info exists before($name)] || $before($name) ne [net_signature $net]} {
      lappend redo $net
    }
  }

  set violation_boxes {}
  if {[file exists $report_dir/$from.drc.rpt]} {
    set drc_file [open $report_dir/$from.drc.rpt]
    set drc_text [read $drc_file]
    close $drc_file
    foreach {match name} [regexp -all -inline {net:(\S+)} $drc_text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$eco_violation_rules eq "drop" && [$net getNonDefaultRule] ne "NULL"} {
        puts "eco: [$net getName] is routed again without its non-default rule"
        $net setNonDefaultRule NULL
      }
      if {[lsearch -exact $redo $net] < 0} {
        lappend redo $net
      }
    }
    set margin [um_to_dbu $eco_release_margin]
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $drc_text] {
      lappend violation_boxes [list [expr {[um_to_dbu $x0] - $margin}] [expr {[um_to_dbu $y0] - $margin}] \
                                    [expr {[um_to_dbu $x1] + $margin}] [expr {[um_to_dbu $y1] + $margin}]]
    }
  }

  global_route -end_incremental -congestion_report_file $report_dir/$to.congestion.rpt
  global_connect

  filler_placement $fill_cells
  global_connect

  # Nets near the input's leftover violations are routed again as well.
  set released 0
  foreach net [expr {[llength $violation_boxes] ? [signal_nets] : {}}] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $redo $net] >= 0} {
      continue
    }
    if {[near_violation [wire_shapes $wire] $violation_boxes]} {
      lappend redo $net
      incr released
    }
  }
  puts [format "%-10s %d nets to route again (%d near violations)" $to [llength $redo] $released]

  # ---------------------------------------------------------------- detailed route
  # A round whose result is routed again in full (flow/lib/reroute.tcl)
  # leaves its changed nets with their global routes alone (ECO_ROUTE=guides).
  if {$eco_detailed_route} {
    set violations [route_again $redo route]
    file copy -force $report_dir/$to.route.drc.rpt $report_dir/$to.drc.rpt
  } else {
    # Their old wires no longer reach their pins, and the full route
    # destroys every wire in any case.
    foreach net $redo {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts [format "%-10s %d nets keep their global routes for the full route that follows" $to [llength $redo]]
  }

}

if {$eco_detailed_route} {
  check_antennas -report_file $report_dir/$to.antenna.rpt
  puts "$to    violations $violations"
}

# ---------------------------------------------------------------- result
save_stage $to
if {$eco_detailed_route} {
  read_parasitics after
} else {
  # The report after the round reads global-route estimates for every net;
  # the next round times this result on its merged parasitics.
  estimate_parasitics -global_routing
}
report_round after
