# ============================================================================
# abstract.tcl
# Partition abstract LEF or one corner's timing view
# ============================================================================

source flow/lib/common.tcl

set view  $::env(VIEW)
set stage $::env(STAGE)
read_physical

# ---------------------------------------------------------------- abstract LEF
# Every layer that the partition uses is blocked whole, so the reserved M6
# tracks stay obstructed and the M6 supply straps are the only pins there.
if {$view eq "lef"} {
  load_stage $stage
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

# ---------------------------------------------------------------- timing view
# One corner per session, or the fast view takes the slow clock-to-output.
# The SDC is read without its driving cell, which write_timing_model would
# otherwise fold into every arc. The tree is propagated, so every arc
# carries the partition's own clock insertion.
set mode $::env(MODE)
read_timing $view
load_stage $stage
set ::timing_model_view 1
set ::clock_tree_built [expr {$stage ne "3_place"}]

# A view of both modes reads the functional constraints with the scan
# enable free, which keeps the clock gates open to either clock, and then
# the level's shift additions.
if {$mode eq "both"} {
  set ::flow_scan_en_free 1
  read_constraints func
  read_sdc flow/$level/view.sdc
} else {
  read_constraints $mode
}
set_parasitic_model

if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set name ${level}_$view
if {$mode eq "shift"} {
  set name ${level}_${mode}_$view
}
write_timing_model -library_name $name $build_dir/$name.lib
