# ============================================================================
# common.tcl
# Shared OpenROAD set-up, stage input and output
# ============================================================================

source flow/lib/platform.tcl

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)
source flow/$level/setup.tcl

# ---------------------------------------------------------------- libraries
proc read_physical {} {
  global tech_lef cell_lefs macro_lef level_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  foreach lef $level_lefs {
    read_lef $lef
  }
}

# One corner per session unless the stage needs several. The SRAM's single
# view stands in at every corner, with its own derate in the SDC.
proc read_timing {corners} {
  global macro_lib level_libs
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    foreach lib [corner_libs $corner] {
      read_liberty {*}$corner_args $lib
    }
    read_liberty {*}$corner_args $macro_lib
    foreach lib [level_libs $corner] {
      read_liberty {*}$corner_args $lib
    }
  }
}

proc read_constraints {mode} {
  global level
  read_sdc constraints/$level.$mode.sdc
}

proc set_parasitic_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# ---------------------------------------------------------------- units
proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ---------------------------------------------------------------- stage files
proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

# ---------------------------------------------------------------- reports
proc report_stage_timing {stage} {
  global report_dir
  set file $report_dir/$stage.timing.rpt
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%-10s WNS %8.1f ps   TNS %10.1f ps   at %s" $stage $wns $tns [clock format [clock seconds] -format %T]]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_design_area >> $file
  return [list $wns $tns]
}
