# ============================================================================
# resolve_sdc.tcl
# One mode's constraints written out as plain SDC
# ============================================================================

source flow/lib/common.tcl

set mode $::env(MODE)
set sdc_file constraints/$level.$mode.sdc
if {![file exists $sdc_file]} {
  error "resolve_sdc: no constraints $sdc_file for mode $mode"
}

read_physical
read_timing SS
load_stage 6_final
read_spef $build_dir/6_final_SS.spef

# ---------------------------------------------------------------- constraints
# The constraint files are Tcl and measure port budgets on the clock tree
# through the sign-off helper, so they are read on the final layout and
# written back with every loop and reference pin resolved. The helper picks
# a reference pin only on a built tree, and the budgets otherwise count from
# the clock port.
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build_dir/6_final.$mode.sdc
