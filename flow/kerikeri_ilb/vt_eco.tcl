# ============================================================================
# vt_eco.tcl
# Setup repair on the routed top by threshold swaps
# ============================================================================
#
# A cell of another threshold flavour has the same outline and pins, so a
# swap needs no routing. The full route leaves the top with setup misses
# that the rounds timed on global routes (run T46: -50.7 ps at SS, most of
# them into the selector's sel_data registers). Only combinational cells are
# swapped, so the scan chains' clock-to-output and every shift path keep
# their delays.

source flow/lib/common.tcl

set from $::env(VT_FROM)
set to   $::env(VT_TO)

# ---------------------------------------------------------------- apply
# Extraction drops the router's patches from the database it runs on, so
# the swaps are chosen in one session and applied in a second one to a
# fresh copy of the routed database (VT_APPLY=1).
if {[info exists ::env(VT_APPLY)]} {
  read_physical
  load_stage $from
  set block [ord::get_db_block]
  set file [open $build_dir/$to.swaps.tsv]
  set applied 0
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name master_name
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
      error "vt_eco: cannot swap $name to $master_name"
    }
    incr applied
  }
  close $file
  puts "vt_eco: $applied swaps applied to $from"
  save_stage $to
  exit
}

read_physical
read_timing {SS FF}
load_stage $from
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$to.input.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$to.input.spef
}

proc vt_report {tag} {
  foreach corner {SS FF} {
    puts [format "%-10s %-6s setup %s %8.1f ps   hold %s %8.1f ps" $::to $tag \
      $corner [sta::worst_slack -max -corner $corner] $corner [sta::worst_slack -min -corner $corner]]
  }
  puts [format "%-10s %-6s setup TNS %10.1f ps" $::to $tag [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
vt_report before

# ---------------------------------------------------------------- swaps
# Registers, macros and the clock tree keep their cells. A path from an
# input port starts at its budget's reference register, so the clock tree
# up to that register lies on the path too.
proc vt_held {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set masters [dict create]
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$inst getName] $master
  if {[vt_held $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# Each pass swaps the combinational cells of the paths within the margin to
# the fastest flavour and times again. A cell on a path within 5 ps of hold
# at FF is left as it is.
set vt_setup_margin 5.0
proc vt_fast_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} {
    return ""
  }
  set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$fast eq "NULL" ? "" : $fast}]
}

# The pins of a path from its startpoint on, without the clock tree of a
# budget's reference register
proc vt_data_pins {path} {
  set start [get_full_name [get_property $path startpoint]]
  set pins {}
  set on 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $start} {
      set on 1
    }
    if {$on} {
      lappend pins $pin
    }
  }
  return $pins
}

proc vt_hold_cells {} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay min -corner FF -slack_max 5.0 -group_path_count 2000 -endpoint_path_count 1] {
    foreach pin [vt_data_pins $path] {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $cells
}

set hold_cells [vt_hold_cells]
for {set pass 0} {$pass < 6} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max $vt_setup_margin -group_path_count 2000 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  # Every path is read before the first swap, which leaves the others stale.
  set names [dict create]
  foreach path $paths {
    foreach pin [vt_data_pins $path] {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set changed 0
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $hold_cells $name]} {
      continue
    }
    set fast [vt_fast_master [$inst getMaster]]
    if {$fast eq ""} {
      continue
    }
    replace_cell $name [$fast getName]
    incr changed
  }
  puts [format "%-10s pass %d: %d failing paths, %d cells swapped" $to $pass [llength $paths] $changed]
  if {!$changed} {
    break
  }
}

# The hold misses at FF are mended the other way: a cell on a failing path
# whose output has at least 40 ps of setup slack at SS takes the slowest
# flavour.
proc vt_slow_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base]} {
    return ""
  }
  set slow [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  return [expr {$slow eq "NULL" ? "" : $slow}]
}

for {set pass 0} {$pass < 4} {incr pass} {
  set paths [find_timing_paths -path_delay min -corner FF -slack_max 0.0 -group_path_count 2000 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  # A setup query between two path reads leaves the second stale, so the
  # paths are read first and the slack of each output asked afterwards.
  set outputs [dict create]
  foreach path $paths {
    foreach pin [vt_data_pins $path] {
      if {[get_property $pin direction] eq "output"} {
        dict set outputs [get_full_name $pin] [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set changed 0
  dict for {pin_name name} $outputs {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    if {[get_property [get_pins $pin_name] slack_max] < 40.0} {
      continue
    }
    set slow [vt_slow_master [$inst getMaster]]
    if {$slow eq ""} {
      continue
    }
    replace_cell $name [$slow getName]
    incr changed
  }
  puts [format "%-10s hold pass %d: %d failing paths, %d cells slowed" $to $pass [llength $paths] $changed]
  if {!$changed} {
    break
  }
}

# Every change must be a flavour of the same cell on the same outline.
set swapped 0
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set after  [$inst getMaster]
  if {$before eq $after} {
    continue
  }
  regsub {_ASAP7_75t_(R|L|SL)$} [$before getName] {} base_before
  regsub {_ASAP7_75t_(R|L|SL)$} [$after getName] {} base_after
  if {$base_before ne $base_after || [$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
    error "vt_eco: [$inst getName] changed from [$before getName] to [$after getName]"
  }
  incr swapped
}
puts "vt_eco: $swapped cells swapped to another threshold flavour"

# The timing after replace_cell reads stale parasitics, so the result is
# judged by the final stage's extraction.
set file [open $build_dir/$to.swaps.tsv w]
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [$inst getMaster]} {
    puts $file "[$inst getName]\t[[$inst getMaster] getName]"
  }
}
close $file
