# ============================================================================
# abstract.tcl
# Partition abstract LEF or one corner's timing view
# ============================================================================

source flow/lib/common.tcl

set view $::env(VIEW)
read_physical

# ---------------------------------------------------------------- abstract LEF
# Every layer that the partition uses is blocked whole, so the top routes
# only above M6 across it and the reserved tracks stay clear.
if {$view eq "lef"} {
  load_stage 3_place
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

# ---------------------------------------------------------------- timing view
# One corner per session, or the fast view takes the slow clock-to-output.
# The SDC is read without its driving cell, which write_timing_model would
# otherwise fold into every arc.
read_timing $view
load_stage 3_place
set ::timing_model_view 1
read_constraints func
set_parasitic_model
estimate_parasitics -placement

write_timing_model -library_name ${level}_$view $build_dir/${level}_$view.lib
