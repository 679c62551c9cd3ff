# ============================================================================
# final.tcl
# Top final stage on the threshold ECO's database
# ============================================================================

# The same steps as the shared final stage, on the database of the
# threshold swaps (flow/kerikeri_ilb/vt_eco.tcl) in place of the full route.
source flow/lib/common.tcl
source flow/lib/tree.tcl

read_physical
read_timing {SS FF}
load_stage 5_vt
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- database, DEF, netlist
# Written before extraction, which drops the router's patches.
global_connect
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build_dir/6_final.pwr.v
write_sdc $build_dir/6_final.sdc

# ---------------------------------------------------------------- parasitics
# ASAP7 has one set of extraction rules, used at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# ---------------------------------------------------------------- reports
report_stage_timing 6_final
foreach corner {SS FF} {
  puts [format "6_final    setup %s %8.1f ps   hold %s %8.1f ps" \
    $corner [sta::worst_slack -max -corner $corner] $corner [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/6_final.hold.rpt
report_tree 6_final $report_dir/6_final.tree.rpt
report_clock_skew -digits 1 > $report_dir/6_final.skew.rpt
report_clock_latency -digits 1 >> $report_dir/6_final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.electrical.rpt
report_design_area
