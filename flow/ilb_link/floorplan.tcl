# ============================================================================
# floorplan.tcl
# Link partition outline, pins, keep-outs and Gray groups
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- outline
# The outline is sized on the cell area with every flop already in its
# scan form, since the swap comes after the core is fixed.
set flop_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_growth [expr {[dbu_to_um [$scan_master getWidth]] - [dbu_to_um [$flop_master getWidth]]}]

set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [dbu_to_um [$master getWidth]]
  set height [dbu_to_um [$master getHeight]]
  set cell_area [expr {$cell_area + $width * $height}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flop_count
  }
}
set row_height [dbu_to_um [$flop_master getHeight]]
set site_width [dbu_to_um [[$flop_master getSite] getWidth]]
set scan_area  [expr {$cell_area + $flop_count * $scan_growth * $row_height}]

set core_area   [expr {$scan_area / $core_utilization}]
set core_height [snap_up [expr {sqrt($core_area / $aspect_ratio)}] $row_height]
set core_width  [snap_up [expr {$core_area / $core_height}] $site_width]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2 (%.1f with scan, %d flops), core %.3f x %.3f um" \
  $cell_area $scan_area $flop_count $core_width $core_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- pins
# Lane pins are placed by rule, because the PHY row under the block must
# match them. Each lane's 34 pins form one group centred in its quarter of
# the south edge, on every second M5 track, west to east: rx_clk, rx_rst_n,
# rx_data bits 0 to 15, then tx_data bits 0 to 15. The link's transmit
# clock and reset sit at the middle of the edge, between lanes 1 and 2.
set block     [ord::get_db_block]
set m5_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch  [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set pin_step  2
set pin_size  {0.024 0.084}

proc south_pin {name track} {
  global m5_origin m5_pitch pin_size
  set x [dbu_to_um [expr {$m5_origin + $track * $m5_pitch}]]
  place_pin -pin_name $name -layer M5 -location [list $x 0.042] -pin_size $pin_size
}

set lane_span [expr {$die_width / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set names [list rx_clk_$lane rx_rst_n_$lane]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "rx_data_${lane}\[$bit\]"
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "tx_data_${lane}\[$bit\]"
  }
  set group_width [expr {([llength $names] - 1) * $pin_step * [dbu_to_um $m5_pitch]}]
  set west [expr {($lane + 0.5) * $lane_span - $group_width / 2}]
  set track [expr {int(ceil(([um_to_dbu $west] - $m5_origin) / double($m5_pitch)))}]
  foreach name $names {
    south_pin $name $track
    incr track $pin_step
  }
}

set middle_track [expr {int(([um_to_dbu [expr {$die_width / 2}]] - $m5_origin) / $m5_pitch)}]
south_pin tx_clk   [expr {$middle_track - 1}]
south_pin tx_rst_n [expr {$middle_track + 1}]

# Core-side ports face the central logic on the north edge: the transmit
# channel to the west, the receive channel to the east, clock, reset,
# status and scan between them.
set north_west [expr {0.45 * $die_width}]
set north_east [expr {0.55 * $die_width}]
set_io_pin_constraint -pin_names [get_ports sel_*] -region top:1.0-$north_west
set_io_pin_constraint -pin_names [get_ports rsq_*] -region top:$north_east-[expr {$die_width - 1.0}]
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n csr_* scan_*}] \
  -region top:$north_west-$north_east

place_pins -hor_layers M4 -ver_layers $pin_layer_across -min_distance 0.096

# ---------------------------------------------------------------- taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell
