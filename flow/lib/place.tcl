# ============================================================================
# place.tcl
# Placement stage: global, repair, detailed
# ============================================================================

source flow/lib/common.tcl
source flow/lib/checks.tcl

read_physical
read_timing SS
load_stage 2_floorplan
read_constraints func
set_parasitic_model

set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# ---------------------------------------------------------------- global placement
# A level may ask for routability-driven placement, which spreads cells
# where the estimated routing demand is high.
set place_options {}
if {[info exists place_routability] && $place_routability} {
  lappend place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

# Scan chains are stitched after the clock tree (cts.tcl), by leaf.

global_connect
estimate_parasitics -placement
run_stage_checks 0
report_stage_timing 3_global

if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "global"} {
  save_stage 3_global
  exit
}

# ---------------------------------------------------------------- port buffers
# Every switching port gets a buffer of its own at the pin. buffer_ports
# skips inputs under case analysis, so the static scan ports get theirs one
# by one, and repair_design then builds the scan_en fanout tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port_name {scan_en scan_mode} {
  set port_net [[ord::get_db_block] findNet $port_name]
  if {$port_net ne "NULL"} {
    insert_buffer -net $port_name -buffer_cell $port_buffer -buffer_name ${port_name}_port_buffer
  }
}

# ---------------------------------------------------------------- electrical repair
repair_design
global_connect
report_stage_timing 3_repair

# ---------------------------------------------------------------- level step
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

# ---------------------------------------------------------------- detailed placement
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose
run_stage_checks 1

# ---------------------------------------------------------------- report and save
estimate_parasitics -placement
lassign [report_stage_timing 3_place] wns tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place.electrical.rpt
save_stage 3_place
