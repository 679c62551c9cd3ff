# ============================================================================
# floorplan.tcl
# Floorplan stage: netlist to placed pins, grid and taps
# ============================================================================

source flow/lib/common.tcl

read_physical
read_timing SS
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints func

# ---------------------------------------------------------------- helpers
# Routing blockage on every reserved track of a layer across one box (um).
proc block_reserved_tracks {layer_name every phase x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set half  [expr {[$layer getWidth] / 2}]
  set count 0
  set index 0
  foreach y [$grid getGridY] {
    if {$index % $every == $phase && $y >= [um_to_dbu $y0] && $y <= [um_to_dbu $y1]} {
      odb::dbObstruction_create $block $layer [um_to_dbu $x0] [expr {$y - $half}] \
        [um_to_dbu $x1] [expr {$y + $half}]
      incr count
    }
    incr index
  }
  return $count
}

source flow/$level/floorplan.tcl
source flow/$level/pdn.tcl

# ---------------------------------------------------------------- scan flops
source flow/lib/scan.tcl
scan_replace_flops

# ---------------------------------------------------------------- save
# The grid is checked with the placed cells, in the placement stage.
report_design_area
save_stage 2_floorplan
