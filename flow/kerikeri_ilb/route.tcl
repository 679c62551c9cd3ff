# ============================================================================
# route.tcl
# Top-level global and detailed routing
# ============================================================================

source flow/lib/common.tcl
source flow/lib/checks.tcl

read_physical
read_timing {SS FF}

# ROUTE_FROM=5_global starts again from the database saved ahead of the
# detailed router.
set route_from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "4_cts"}]
load_stage $route_from
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_constraints func
set_propagated_clock [all_clocks]
set_parasitic_model

set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# Repair on the global-route estimates: repair_design, setup and hold.
# Runs T8 to T15 left it out, because their global routes took about 50
# minutes and their repairs 48 minutes or more (T9, T15), all on a strip
# whose centre the SRAM groups crowded. With the groups moved out of the
# centre, global routing takes under three minutes (runs T20 to T22), and
# T22's global route left the reset synchronizer's fanout tree 259.5 ps
# short at SS. REPAIR_ROUTED=0 or REPAIR_SETUP=0 turns the repairs off.
set repair_setup [expr {[info exists ::env(REPAIR_SETUP)] ? $::env(REPAIR_SETUP) : 1}]
set repair_routed [expr {[info exists ::env(REPAIR_ROUTED)] ? $::env(REPAIR_ROUTED) : 1}]
# Hold is left to the repair rounds on the routed database: on T22's global
# routes, hold repair (459 endpoints, worst -57.3 ps at FF) had not ended
# after 25 minutes, and in run T9 after 85. REPAIR_HOLD=1 turns it on.
set repair_hold [expr {[info exists ::env(REPAIR_HOLD)] ? $::env(REPAIR_HOLD) : 0}]
# The register regions are balanced again on the global routes before the
# repair (flow/kerikeri_ilb/rebalance.tcl). REBALANCE=0 turns that off.
set rebalance [expr {[info exists ::env(REBALANCE)] ? $::env(REBALANCE) : 1}]

if {$route_from eq "4_cts"} {
  # ---------------------------------------------------------------- layer adjustments
  # Over the partitions only M7 is free, so the strip carries every east-west
  # channel on M4 and M6. Those layers keep most of their capacity, and M6
  # already loses every third track over the partitions to the reserved
  # sideband routes.
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4 0.2
  set_global_routing_layer_adjustment M5 0.2
  set_global_routing_layer_adjustment M6 0.1
  set_global_routing_layer_adjustment M7 0.1

  # ---------------------------------------------------------------- fanout
  # The kit's Liberty gives no fanout limit, so scan_en still drives every
  # scan flop from one buffer. A limit set in the flow builds it into a tree.
  set_max_fanout 24 [current_design]
  estimate_parasitics -placement
  repair_design
  detailed_placement
  global_connect

  # ---------------------------------------------------------------- global route
  # Overflow left after the congestion iterations is reported and kept, so
  # that the first full pass reaches a GDS however dirty.
  # CRITICAL_NETS gives that share of the worst-slack nets priority in the
  # congestion iterations, so that others detour first.
  set critical_nets [expr {[info exists ::env(CRITICAL_NETS)] ? $::env(CRITICAL_NETS) : 0}]
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -critical_nets_percentage $critical_nets \
    -congestion_report_file $report_dir/5_global.congestion.rpt
  estimate_parasitics -global_routing
  report_stage_timing 5_global

  # ---------------------------------------------------------------- spine routes
  # A spine net whose guides stray from the box of its pins is printed, since
  # in run T10 one of them detoured through the channels.
  proc box_union {boxes} {
    set union {}
    foreach box $boxes {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$union eq {}} {
        set union $corners
        continue
      }
      lassign $union x0 y0 x1 y1
      set union [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    return $union
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![string match core_clk_spine_*_y [$net getName]]} {
      continue
    }
    set pin_boxes {}
    foreach iterm [$net getITerms] {
      lappend pin_boxes [$iterm getBBox]
    }
    set guide_boxes {}
    foreach guide [$net getGuides] {
      lappend guide_boxes [$guide getBox]
    }
    lassign [box_union $pin_boxes] px0 py0 px1 py1
    lassign [box_union $guide_boxes] gx0 gy0 gx1 gy1
    set stray [expr {max($py0 - $gy0, $gy1 - $py1, $px0 - $gx0, $gx1 - $px1)}]
    puts [format "5_global   spine %-22s pins x %7.1f-%7.1f y %6.1f-%6.1f, guides stray %6.1f um" \
      [$net getName] [dbu_to_um $px0] [dbu_to_um $px1] [dbu_to_um $py0] [dbu_to_um $py1] [dbu_to_um $stray]]
  }

  foreach corner {SS FF} {
    puts [format "5_global   hold %s %8.1f ps" $corner [sta::worst_slack -min -corner $corner]]
  }

  # ---------------------------------------------------------------- clock on routed estimates
  # The clock stage balances the register regions against the partitions
  # on placement estimates, at M5's wire values, while the spine routes at
  # double width on M5 to M7. The arrivals on the global routes show how
  # far that balance moved.
  source flow/lib/tree.tcl
  report_tree 5_global $report_dir/5_global.tree.rpt
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set vertex [lindex [[sta::find_pin [$inst getName]/core_clk] vertices] 0]
    dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock key_corner edge
      if {$clock eq "core_clk" && $edge eq "rise"} {
        puts [format "5_global   pin %s/core_clk %s %7.1f ps" [$inst getName] $key_corner [expr {$seconds * 1e12}]]
      }
    }
  }

  # ---------------------------------------------------------------- repair on routed estimates
  if {$repair_routed} {
    global_route -start_incremental
    # The clock cells stay where the clock stage put them while the repairs'
    # cells are legalized. A clock net with a moved pin is routed again in
    # the incremental pass, and in run T34 a 0.27 um shift of one of its 32
    # buffers sent the central region's first tree net back through the
    # router, whose new route took 176 ps at FF to one of those buffers
    # (hold at FF -55.2 -> -130.4 ps). The buffers that the balance below
    # adds are not among them, so that they find a place.
    set clock_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          lappend clock_cells [list $inst [[$inst getMaster] getName]]
          break
        }
      }
    }
    if {$rebalance} {
      source flow/kerikeri_ilb/rebalance.tcl
      rebalance_regions 5_global
    }
    repair_design
    if {$repair_setup} {
      repair_timing -setup -repair_tns 100
    }
    if {$repair_hold} {
      repair_timing -hold -hold_margin 5
    }
    # A clock cell that a repair resized is legalized with the others.
    set clock_locked {}
    foreach cell $clock_cells {
      lassign $cell inst master
      if {[[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend clock_locked $inst
      }
    }
    puts "5_repair   [llength $clock_locked] of [llength $clock_cells] clock cells held in place"
    detailed_placement
    foreach inst $clock_locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $report_dir/5_incremental.congestion.rpt
    global_connect

    estimate_parasitics -global_routing
    report_stage_timing 5_repair
    foreach corner {SS FF} {
      puts [format "5_repair   hold %s %8.1f ps" $corner [sta::worst_slack -min -corner $corner]]
    }
  }

  # ---------------------------------------------------------------- fill
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  save_stage 5_global

  # STOP_AFTER=global ends the stage here, to judge a run at global route.
  if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "global"} {
    exit
  }
}

# ---------------------------------------------------------------- detailed route
set_case_analysis 0 [get_ports scan_en]
run_stage_checks 1

# The router's passes are bounded so that the stage ends in a known time,
# and whatever they leave is reported. DR_END_ITER is the router's last
# pass counted from 0. In run T10, on the crowded strip, pass 0 took 24
# minutes at 14 threads and left 21,266 violations, and the run stopped
# after pass 1. The partition, which the router clears in about seven
# passes, stops after its sixth; the top gets ten.
set dr_end_iter [expr {[info exists ::env(DR_END_ITER)] ? $::env(DR_END_ITER) : 9}]

# The spine and the tree builder's root nets are routed at the default rule.
# They keep their double width and spacing through global routing, so their
# guides stay as wide. With the rules kept, run T23's first pass left 18,507
# violations and the router needed over 20 GB; with them cleared (run T25)
# it finished clean in eight passes, 2 h 02 min at 6 threads, for 50 to
# 70 ps more core_clk insertion.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "5_route    $cleared nets routed at the default rule"
detailed_route -droute_end_iter $dr_end_iter -output_drc $report_dir/5_route.drc.rpt -verbose 1
puts "5_route    violations [detailed_route_num_drvs]"

save_stage 5_route
