# ============================================================================
# route.tcl
# Routing stage: global route, repair, fill, detailed route
# ============================================================================

# A level with a route script of its own runs that in place of this one.
if {[file exists flow/$::env(LEVEL)/route.tcl]} {
  source flow/$::env(LEVEL)/route.tcl
  exit
}

source flow/lib/common.tcl
source flow/lib/checks.tcl

read_physical
read_timing {SS FF}
load_stage 4_cts
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_constraints func
set_propagated_clock [all_clocks]
set_parasitic_model

set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# ---------------------------------------------------------------- settings
set layer_adjustments {M2 0.5 M3 0.3}
set hold_margin       10
set max_fanout        24

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------- fanout
# The kit's Liberty gives no fanout limit, so repair_design left the static
# scan_en net on its single port buffer. A limit set here, in the flow only,
# has it built into a tree before routing.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# ---------------------------------------------------------------- global route
# The router stops with an error on any overflow left after its congestion
# iterations, so no time goes into detailed routing of a congested layout.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/5_global.congestion.rpt

estimate_parasitics -global_routing
report_stage_timing 5_global

# ---------------------------------------------------------------- repair on routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_incremental.congestion.rpt
global_connect

estimate_parasitics -global_routing
report_stage_timing 5_repair

# ---------------------------------------------------------------- fill
# Filler and decap go in before detailed routing, so the router sees them.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_global

# ---------------------------------------------------------------- detailed route
set_case_analysis 0 [get_ports scan_en]
run_stage_checks 1

# The router cleared all but about 15 violations in four repair passes and
# then spent 8 minutes a pass on them, so it stops after its sixth pass
# and the rest is listed in its report.
detailed_route -droute_end_iter 6 -output_drc $report_dir/5_route.drc.rpt -verbose 1
check_antennas -report_file $report_dir/5_route.antenna.rpt

set violations [detailed_route_num_drvs]
puts "5_route    violations $violations"

save_stage 5_route
