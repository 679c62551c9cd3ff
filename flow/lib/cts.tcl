# ============================================================================
# cts.tcl
# Clock stage: trees, port budgets, setup and hold repair
# ============================================================================

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$level/cts.tcl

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
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
global_connect

# Port budgets count from the mean arrival of the built tree, so the SDC
# is read again once the tree stands.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
run_stage_checks 1

# ---------------------------------------------------------------- report and save
estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_skew -digits 1 > $report_dir/4_cts.skew.rpt
report_clock_latency -digits 1 >> $report_dir/4_cts.skew.rpt
save_stage 4_cts
