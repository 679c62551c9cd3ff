# ============================================================================
# cts.tcl
# Clock stage: trees, port budgets, setup and hold repair
# ============================================================================

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/tree.tcl

read_physical
read_timing {SS FF}
load_stage 3_place
read_constraints func
set_parasitic_model

set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# The kit's estimate for clock wires (51 ohm/um) is far above M5's, where
# the trunks run, so the tree is sized with M5's values.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- trees
set clock_tree_options  {-sink_clustering_enable}
set setup_margin        0
set hold_margin         10
set hold_buffer_percent 20

# Each level's own settings (buffers, margins, steps before the tree)
source flow/$level/cts.tcl

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}$clock_tree_options -repair_clock_nets
global_connect

# Pins that each level hangs on the built tree (the top's SRAM clocks)
if {[llength [info procs level_after_tree]]} {
  level_after_tree
}

# ---------------------------------------------------------------- scan chains
# Stitched on the built tree, each leaf's flops together, so that most
# links see one leaf net's skew and need no hold buffer.
source flow/lib/scan.tcl
scan_stitch
# Cells that each level moves once the chains stand (the top's lockup latches)
if {[llength [info procs level_after_stitch]]} {
  level_after_stitch
}
detailed_placement
global_connect

# ---------------------------------------------------------------- port budgets
# Port budgets count from the mean arrival of the built tree, so the SDC
# is read again once the tree stands. The flow leaves scan_en free here, so
# that hold repair covers the shift paths too.
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_constraints func
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
report_stage_timing 4_tree
save_stage 4_tree

if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "tree"} {
  exit
}

# ---------------------------------------------------------------- repair
# Setup first at the slow corner, then hold at both with a margin.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_connect

if {[llength [info procs level_after_cts]]} {
  level_after_cts
}

# ---------------------------------------------------------------- checks
# The checks read the functional case analysis that sign-off reads.
set_case_analysis 0 [get_ports scan_en]
check_placement -verbose
run_stage_checks 1

# ---------------------------------------------------------------- report and save
estimate_parasitics -placement
report_stage_timing 4_cts
foreach corner {SS FF} {
  puts [format "4_cts      hold %s %8.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}
report_tree 4_cts $report_dir/4_cts.tree.rpt
report_clock_skew -digits 1 > $report_dir/4_cts.skew.rpt
report_clock_latency -digits 1 >> $report_dir/4_cts.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts.electrical.rpt
save_stage 4_cts
