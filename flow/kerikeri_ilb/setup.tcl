# ============================================================================
# setup.tcl
# Top-level settings by flow stage
# ============================================================================

# ---------------------------------------------------------------- synthesis
set clock_period     1000
set synth_blackboxes {ilb_link}

# ---------------------------------------------------------------- views of lower levels
set partition        ilb_link
# A frozen copy of the partition's views can be named by PARTITION_VIEWS.
set partition_dir    build/$partition
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_dir $::env(PARTITION_VIEWS)
}
set level_lefs       [list $partition_dir/$partition.lef]
proc level_libs {corner} {
  global partition partition_dir
  return [list $partition_dir/${partition}_$corner.lib]
}

# ---------------------------------------------------------------- floorplan
set core_utilization 0.52
set partition_count  8
set channel_width    8.64
set strip_depth      60.48
set core_margin      8.64
set sram_gap         12.096
set sram_group_size  4
# Distance from the die's centre to each SRAM group's inner edge. At 170,
# 250 and 340 um (runs T21, T20 and T19) global routing took two to four
# minutes without overflow, against 53 minutes for the groups at the centre
# (T14); at 250 um it read the best slack (-181.9 ps against -182.9 ps at
# 170 um, total -14.1 ns against -22.8 ns).
set sram_group_offset 250.0

# ---------------------------------------------------------------- routing layers
set min_route_layer  M2
set max_route_layer  M7
# Clock nets keep to M5 and up, where run T8's global route left most of
# the room (M5 10%, M6 22%, M7 3% against M4 23%), so that they are not
# detoured through the strip's crowded M4 channels.
set min_clock_layer  M5
set pin_layer_across M5

# Every third M6 track over each partition is left free of the top's metal.
set reserved_layer   M6
set reserved_every   3
set reserved_phase   0

# ---------------------------------------------------------------- placement
set place_density    0.40
# Routability-driven placement (1) spread the cells by less than 1% in run
# T15 and left global routing with overflow, so it stays off.
set place_routability 0
set cell_padding     1
