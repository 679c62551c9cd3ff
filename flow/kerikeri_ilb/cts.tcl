# ============================================================================
# cts.tcl
# Top-level clock tree settings and SRAM clock hook-up
# ============================================================================

# ---------------------------------------------------------------- tree settings
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_tree_options  {-sink_clustering_enable}
set hold_margin         5
set hold_buffer_percent 40

# The partitions' core_clk pins are balanced early by the insertion delay
# that their timing view gives. A view written before the partition's own
# tree carries the unbuffered net (several ns), which no top tree can
# absorb, so such a view is balanced as a plain sink.
set partition_insertion_limit 600
set view_file [open [lindex [level_libs SS] 0]]
set view_text [read $view_file]
close $view_file
set partition_insertion 0.0
regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
  $view_text -> partition_insertion
puts [format "cts: partition view core_clk insertion %.1f ps" $partition_insertion]
if {$partition_insertion > $partition_insertion_limit} {
  lappend clock_tree_options -no_insertion_delay
}

# ---------------------------------------------------------------- lane nets
# The lane ports run straight to the partition pins below them, and each
# partition holds the hold delay for its own lanes next to those pins. No
# row lies near the south edge, so a repair buffer on these nets would land
# in the strip and drag the net across the partition.
# The port buffers that placement gave these nets go for the same reason.
set lane_nets [get_nets {rx_data_* tx_data_* rx_clk_* tx_clk_* rx_rst_n_* tx_rst_n_*}]
set lane_buffers {}
foreach pin [get_pins -of_objects $lane_nets] {
  set cell [get_cells -of_objects $pin]
  if {[string match BUF* [get_property $cell ref_name]] && [regexp {^(input|output)\d+$} [get_full_name $cell]]} {
    lappend lane_buffers [get_full_name $cell]
  }
}
if {[llength $lane_buffers]} {
  remove_buffers {*}[lsort -unique $lane_buffers]
}
puts "cts: [llength [lsort -unique $lane_buffers]] port buffers taken off the lane nets"
set_dont_touch [get_nets {rx_data_* tx_data_* rx_clk_* tx_clk_* rx_rst_n_* tx_rst_n_*}]

# ---------------------------------------------------------------- clock mux
# The core_clk mux maps to an AO21x1, whose 160 ps output slew costs every
# branch of the tree. It is sized up before the tree is built.
set mux_master [[ord::get_db] findMaster AO21x2_ASAP7_75t_L]
foreach iterm [[[ord::get_db_block] findNet core_clock] getITerms] {
  if {[$iterm isOutputSignal] && [string match AO21* [[[$iterm getInst] getMaster] getName]]} {
    [$iterm getInst] swapMaster $mux_master
  }
}

# ---------------------------------------------------------------- SRAM clocks
# The tree builder puts SRAMs and partitions on one macro tree and clocks
# the SRAMs well ahead of the flops around them. The SRAM clock pins are
# therefore taken off before the tree and hung on a leaf of the register
# tree afterwards, next to the flops that they exchange data with.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $macro_name} {
    continue
  }
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Nearest flop of the SRAM's own resequencer, whose tree is core_clk
proc nearest_leaf_net {iterm} {
  set inst [$iterm getInst]
  set owner [lindex [split [$inst getName] .] 0]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_net NULL
  set best_distance -1
  foreach flop [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]] || ![string match $owner.* [$flop getName]]} {
      continue
    }
    set flop_box [$flop getBBox]
    set distance [expr {abs([$flop_box xMin] - $x) + abs([$flop_box yMin] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_net [[$flop findITerm CLK] getNet]
      set best_distance $distance
    }
  }
  return $best_net
}

proc level_after_cts {} {
  global sram_clock_pins hold_margin hold_buffer_percent

  foreach iterm $sram_clock_pins {
    set leaf [nearest_leaf_net $iterm]
    if {$leaf eq "NULL"} {
      error "cts: no core_clk leaf near [[$iterm getInst] getName]"
    }
    $iterm connect $leaf
  }
  puts "cts: SRAM clock pins hung on the register tree"

  # Repair once more with the SRAM paths timed.
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  global_connect
}
