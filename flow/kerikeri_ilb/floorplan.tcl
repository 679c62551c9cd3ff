# ============================================================================
# floorplan.tcl
# Top outline, partition row, SRAM groups and pins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- objects
set partitions {}
set srams      {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $partition} {
    dict set partitions [$inst getName] $inst
  } elseif {$master_name eq $macro_name} {
    dict set srams [$inst getName] $inst
  }
}
proc by_name {instances} {
  set sorted {}
  foreach name [lsort -dictionary [dict keys $instances]] {
    lappend sorted [dict get $instances $name]
  }
  return $sorted
}
set partitions [by_name $partitions]
set srams      [by_name $srams]

set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [dbu_to_um [$partition_master getWidth]]
set partition_height [dbu_to_um [$partition_master getHeight]]
set sram_master      [[lindex $srams 0] getMaster]
set sram_width       [dbu_to_um [$sram_master getWidth]]
set sram_height      [dbu_to_um [$sram_master getHeight]]

# ---------------------------------------------------------------- outline
# The partitions stand in a row on the south edge. Their pitch is snapped
# to 1.728 um, so the tracks of M3 to M6 line up across every copy, and
# the row starts 8.64 um up, where the rows and the M4 and M6 tracks meet.
# The strip above the row is made deep enough for 52% utilization with
# the top's flops in scan form. Its height is snapped to a pair of rows
# only: the tracks count from the die's origin, so the partitions keep
# their alignment, and a snap to 8.64 um left the top at 50.5% (run T7).
set align_x  1.728
set row_pair 0.54
set partition_pitch [snap_up [expr {$partition_width + $channel_width}] $align_x]
set channel         [expr {$partition_pitch - $partition_width}]
set core_width      [expr {($partition_count - 1) * $partition_pitch + $partition_width}]

set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_growth [expr {[dbu_to_um [$scan_master getWidth]] - [dbu_to_um [$flop_master getWidth]]}]
set row_height  [dbu_to_um [$flop_master getHeight]]

set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[string match DFFHQN* [$master getName]]} {
    set used_area [expr {$used_area + $scan_growth * $row_height}]
  }
}
set core_height [expr {$used_area / $core_utilization / $core_width}]
set core_height [snap_up [expr {max($core_height, $partition_height + $strip_depth)}] $row_pair]
set strip       [expr {$core_height - $partition_height}]
set die_width   [expr {[snap_up $core_width $align_x] + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: used %.0f um2, core %.3f x %.3f um, channel %.3f um, strip %.2f um" \
  $used_area $core_width $core_height $channel $strip]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- rows
# Rows are kept only in the strip. Rows left under the partitions and in
# the channels would take endcaps inside the channel blockages, and rows
# that narrow get no taps. The band just above the row stays free as a
# halo for the partitions' north-edge pins.
set row_y      $core_margin
set row_top    [expr {$row_y + $partition_height}]
set row_halo   2.16
set rows_removed 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < [um_to_dbu [expr {$row_top + $row_halo}]]} {
    odb::dbRow_destroy $row
    incr rows_removed
  }
}
puts "floorplan: $rows_removed rows removed under the partition row"

# ---------------------------------------------------------------- partition row
set index 0
foreach inst $partitions {
  set x [expr {$core_margin + $index * $partition_pitch}]
  $inst setOrient R0
  $inst setLocation [um_to_dbu $x] [um_to_dbu $row_y]
  $inst setPlacementStatus FIRM
  incr index
}

# Channels between partitions are placement blockages: rows this narrow
# get no taps. Every third M6 track over a partition stays clear.
for {set index 0} {$index < $partition_count - 1} {incr index} {
  set x0 [expr {$core_margin + $index * $partition_pitch + $partition_width}]
  set x1 [expr {$x0 + $channel}]
  odb::dbBlockage_create $block [um_to_dbu $x0] [um_to_dbu $row_y] [um_to_dbu $x1] [um_to_dbu $row_top]
}
set reserved_count 0
foreach inst $partitions {
  set box [$inst getBBox]
  incr reserved_count [block_reserved_tracks $reserved_layer $reserved_every $reserved_phase \
    [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}
puts "floorplan: $reserved_count reserved $reserved_layer track segments blocked"

# ---------------------------------------------------------------- SRAM groups
# One group of four per egress port, one on either side of the central
# logic, each standing against the north edge of the core. The groups stand
# sram_group_offset um out from the die's centre, clear of the central span
# where every partition's channels meet: there the channels cross at about
# 2,000 nets, and with a group above them they had only the 35 um under it
# on M2 and M4 (run T14). Every macro has its pins on one edge (M4), and
# that edge faces the centre: the west group is mirrored (MY). A pin-escape
# gap lies on the pin side of each macro.
set centre      [expr {$die_width / 2}]
set group_width [expr {$sram_group_size * ($sram_gap + $sram_width)}]
set sram_y      [snap_down [expr {$core_margin + $core_height - $sram_height - $row_halo}] 2.16]

set index 0
foreach inst $srams {
  set group    [expr {$index / $sram_group_size}]
  set position [expr {$index % $sram_group_size}]
  set slot     [expr {$position * ($sram_gap + $sram_width)}]
  if {$group == 0} {
    # Macro first, then its gap, counted from the group's west end.
    set group_x0 [expr {$centre - $sram_group_offset - $group_width}]
    set x        [snap_down [expr {$group_x0 + $slot}] 0.432]
    set gap_x0   [expr {$x + $sram_width}]
    set gap_x1   [expr {$gap_x0 + $sram_gap}]
    set orient   MY
  } else {
    # Gap first, then the macro.
    set group_x0 [expr {$centre + $sram_group_offset}]
    set gap_x0   [snap_down [expr {$group_x0 + $slot}] 0.432]
    set x        [expr {$gap_x0 + $sram_gap}]
    set gap_x1   $x
    set orient   R0
  }
  $inst setOrient $orient
  $inst setLocation [um_to_dbu $x] [um_to_dbu $sram_y]
  $inst setPlacementStatus FIRM

  # Cells may enter the gap only as repair buffers, so the pins escape.
  set gap [odb::dbBlockage_create $block [um_to_dbu $gap_x0] [um_to_dbu $sram_y] \
    [um_to_dbu $gap_x1] [um_to_dbu [expr {$sram_y + $sram_height}]]]
  $gap setSoft
  incr index
}
puts [format "floorplan: SRAM groups at x %.1f to %.1f and %.1f to %.1f um" \
  [expr {$centre - $sram_group_offset - $group_width}] [expr {$centre - $sram_group_offset}] \
  [expr {$centre + $sram_group_offset}] [expr {$centre + $sram_group_offset + $group_width}]]

# ---------------------------------------------------------------- pins
# Each partition's lanes and link clock leave on the south edge under it.
# The fabric, register, clock, reset and scan ports sit on the north edge
# above the central logic.
set index 0
foreach inst $partitions {
  set box [$inst getBBox]
  set lane0 [expr {4 * $index}]
  set names [list tx_clk_$index tx_rst_n_$index]
  for {set lane $lane0} {$lane < $lane0 + 4} {incr lane} {
    lappend names rx_clk_$lane rx_rst_n_$lane "rx_data_${lane}\[*\]" "tx_data_${lane}\[*\]"
  }
  set_io_pin_constraint -pin_names [get_ports $names] \
    -region bottom:[dbu_to_um [$box xMin]]-[dbu_to_um [$box xMax]]
  incr index
}
# core_clk enters at the middle of the north edge, where its spine starts.
place_pin -pin_name core_clk -layer $pin_layer_across -pin_size {0.024 0.2} \
  -location [list [snap_down $centre 0.048] $die_height] -force_to_die_boundary

set north_span 240.0
set_io_pin_constraint -pin_names [get_ports {in0_* in1_* out0_* out1_* reg_* core_clk core_rst_n scan_*}] \
  -region top:[expr {$centre - $north_span}]-[expr {$centre + $north_span}]

place_pins -hor_layers M4 -ver_layers $pin_layer_across -min_distance 0.096

# The scan inputs are kept free of buffers through global placement,
# because the stitch finds each partition's chain head by its port net.
# The placement stage releases them just before the stitch.
set_dont_touch [get_nets scan_in*]

# ---------------------------------------------------------------- taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2
