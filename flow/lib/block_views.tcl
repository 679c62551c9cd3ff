# ============================================================================
# block_views.tcl
# Top abstract LEF or one corner's timing view
# ============================================================================

source flow/lib/common.tcl

set view $::env(VIEW)
read_physical

# ---------------------------------------------------------------- abstract LEF
# Every used layer is blocked whole here, partition abstracts included.
# The reserved M6 tracks over the partitions are opened afterwards from the
# merged GDS, where the partitions' own metal can be seen.
if {$view eq "lef"} {
  load_stage 6_final
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
  exit
}

# ---------------------------------------------------------------- libraries
# One corner per session, or the fast view takes the slow delays. Each mode
# reads the partition's view of the same mode.
set mode $::env(MODE)
suppress_message STA 1212
foreach lib [corner_libs $view] {
  read_liberty $lib
}
read_liberty $macro_lib
if {$mode eq "func"} {
  set partition_lib $partition_dir/${partition}_$view.lib
} else {
  set partition_lib $partition_dir/${partition}_${mode}_$view.lib
}
read_liberty $partition_lib

load_stage 6_final
read_spef $build_dir/6_final_$view.spef

# ---------------------------------------------------------------- constraints
# The resolved SDC is read without its driving cells. write_timing_model
# would otherwise count the driver of every input, the clock ports first,
# into each arc, and the die's own drivers would be counted twice.
set resolved [open $build_dir/6_final.$mode.sdc]
set view_sdc [open $build_dir/views.$mode.sdc w]
set dropped 0
while {[gets $resolved line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $view_sdc $line
}
close $resolved
close $view_sdc
if {$dropped == 0} {
  error "block_views: $build_dir/6_final.$mode.sdc sets no driving cell, so it is not the resolved SDC"
}
puts "block_views: $dropped driving cells left out"
read_sdc $build_dir/views.$mode.sdc

# ---------------------------------------------------------------- timing model
set name ${level}_$view
if {$mode ne "func"} {
  set name ${level}_${mode}_$view
}
write_timing_model -library_name $name $build_dir/$name.model.lib

# ---------------------------------------------------------------- SRAM arcs
# The SRAM has a typical view only. A port arc that starts or ends at one
# rests on that view, so such arcs are counted for the manifest.
set sram_cells   [get_cells -filter "ref_name == $macro_name"]
set sram_inputs  [get_pins -of_objects $sram_cells -filter "direction == input"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set into_sram    [find_timing_paths -from [all_inputs] -to $sram_inputs -path_delay min_max -group_path_count 1000]
set out_of_sram  [find_timing_paths -through $sram_outputs -to [all_outputs] -path_delay min_max -group_path_count 1000]

# ---------------------------------------------------------------- clock sinks
# write_timing_model ends each clock tree at the partition pins and leaves
# out the partition's own tree, so the arrival at every clock sink is listed
# here and the insertion is put together afterwards. The arrivals are taken
# without derates, as the model's own are.
unset_timing_derate
set sinks [open $build_dir/$name.sinks w]
puts $sinks "partition_view [file tail $partition_lib]"
puts $sinks "sram_arcs [expr {[llength $into_sram] + [llength $out_of_sram]}]"
foreach clock [all_clocks] {
  set sources {}
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
  set edges [list [sta::time_sta_ui [$clock time rise]] [sta::time_sta_ui [$clock time fall]]]
  puts $sinks "clock [get_name $clock] [join $edges { }] [join $sources ,]"
}
set partition_cells [get_cells -filter "ref_name == $partition"]
foreach cell $partition_cells {
  puts $sinks "partition [get_full_name $cell]"
}
foreach cell $sram_cells {
  puts $sinks "sram [get_full_name $cell]"
}

set clock_pins [all_registers -clock_pins]
foreach pin [get_pins -of_objects $partition_cells] {
  if {[llength [get_property $pin clocks]] > 0} {
    lappend clock_pins $pin
  }
}
foreach pin [lsort -unique $clock_pins] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {$clocks eq {}} {
    continue
  }
  set arrivals {}
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    lappend arrivals [get_property $pin $property]
  }
  puts $sinks "sink [get_full_name $pin] [join $clocks ,] [join $arrivals { }]"
}
close $sinks
