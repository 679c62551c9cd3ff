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

read_physical
read_timing {SS FF}
load_stage $from
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_constraints $mode
set_propagated_clock [all_clocks]
set_parasitic_model
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set block [ord::get_db_block]

# ---------------------------------------------------------------- extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$to.before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$to.before.spef
}
report_stage_timing ${to}_before
foreach corner {SS FF} {
  puts [format "%-10s before hold %s %8.1f ps" $to $corner [sta::worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/$to.before.electrical.rpt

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

# ---------------------------------------------------------------- repairs
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 5
} else {
  # Case analysis hides the static test nets from repair_design, which
  # then leaves the scan_mode fanout with slews over the limit.
  unset_case_analysis [get_ports scan_mode]
  repair_design
  set_case_analysis 1 [get_ports scan_mode]
  repair_timing -hold -hold_margin 5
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

# ---------------------------------------------------------------- wires to redo
# Nets whose pins changed, and the nets of the router's own leftovers,
# lose their wires and are routed again.
set redo {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_signature $net]} {
    lappend redo $net
  }
}
if {[file exists $report_dir/$from.drc.rpt]} {
  set drc_file [open $report_dir/$from.drc.rpt]
  set drc_text [read $drc_file]
  close $drc_file
  foreach {match name} [regexp -all -inline {net:(\S+)} $drc_text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $redo $net] < 0} {
      lappend redo $net
    }
  }
}
foreach net $redo {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "%-10s %d nets to route again" $to [llength $redo]]

global_route -end_incremental -congestion_report_file $report_dir/$to.congestion.rpt
global_connect

# The detailed router routes every net that has a guide, over the wires
# already there, so only the nets to redo keep theirs.
foreach net [signal_nets] {
  if {[lsearch -exact $redo $net] < 0} {
    $net clearGuides
  }
}

# ---------------------------------------------------------------- detailed route
filler_placement $fill_cells
global_connect
set_case_analysis 0 [get_ports scan_en]
detailed_route -droute_end_iter 6 -output_drc $report_dir/$to.drc.rpt -verbose 1
check_antennas -report_file $report_dir/$to.antenna.rpt
puts [format "%-10s violations %d" $to [detailed_route_num_drvs]]

save_stage $to
file delete $build_dir/$to.before.spef
