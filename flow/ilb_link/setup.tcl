# ============================================================================
# setup.tcl
# Link partition settings by flow stage
# ============================================================================

# ---------------------------------------------------------------- synthesis
set clock_period     1000
set synth_blackboxes {}

# ---------------------------------------------------------------- views of lower levels
set level_lefs {}
proc level_libs {corner} {
  return {}
}

# ---------------------------------------------------------------- floorplan
set core_utilization 0.54
set aspect_ratio     2.0
set core_margin      1.92
set lane_count       4

# Gray-bus groups: source register and first synchronizer stage share a box.
set gray_box_width   4.32
set gray_box_height  2.16
set gray_box_rise    4.32

# ---------------------------------------------------------------- routing layers
set min_route_layer  M2
set max_route_layer  M6
set min_clock_layer  M4
set pin_layer_across M5

# Every third M6 track over the partition is left to the top.
set reserved_layer   M6
set reserved_every   3
set reserved_phase   0

# ---------------------------------------------------------------- placement
set place_density    0.62
set cell_padding     1
