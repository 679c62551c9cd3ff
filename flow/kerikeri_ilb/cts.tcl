# ============================================================================
# cts.tcl
# Top-level clock tree settings and SRAM clock hook-up
# ============================================================================

# ---------------------------------------------------------------- tree settings
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Buffers cost more than wire at SS, so the register tree's buffers stand
# up to 250 um apart.
set clock_tree_options  {-sink_clustering_enable -distance_between_buffers 250 -branching_point_buffers_distance 250}
set hold_margin         5
set hold_buffer_percent 40

# ---------------------------------------------------------------- partition view
# Insertion delay of the partition's own core_clk tree, from its SS view.
# The view gives the early and the late path, derates included, and the
# mean register lies about midway between them.
set view_file [open [lindex [level_libs SS] 0]]
set view_text [read $view_file]
close $view_file
set insertion_early 0.0
set insertion_late  0.0
regexp {pin\("core_clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
  $view_text -> insertion_early
regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
  $view_text -> insertion_late
if {$insertion_late <= 0.0} {
  error "cts: no core_clk insertion delay in the partition's SS view"
}
set partition_insertion [expr {($insertion_early + $insertion_late) / 2}]
puts [format "cts: partition view core_clk insertion %.1f to %.1f ps, mean taken as %.1f ps" \
  $insertion_early $insertion_late $partition_insertion]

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

# ---------------------------------------------------------------- tie cells
# Synthesis gives one tie cell to every constant of the top, so one TIEHI
# tied nine reset synchronizers across the die (21.5 ns of slew, run T10).
# Each load gets a tie of its own beside it.
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
detailed_placement

# ---------------------------------------------------------------- clock mux
# The core_clk mux maps to an AO21x1, whose 160 ps output slew costs every
# branch of the tree. It is sized up before the tree is built.
set mux_master [[ord::get_db] findMaster AO21x2_ASAP7_75t_L]
foreach iterm [[[ord::get_db_block] findNet core_clock] getITerms] {
  if {[$iterm isOutputSignal] && [string match AO21* [[[$iterm getInst] getMaster] getName]]} {
    [$iterm getInst] swapMaster $mux_master
  }
}

# ---------------------------------------------------------------- core_clk spine
# The eight partition pins are fed by a balanced H-tree of strong buffers
# along the strip, just north of the partition row. The tree builder then
# builds only the top's own register trees, from a root of their own. Left
# to the builder, the partitions shared one macro tree with the SRAMs and
# the far pins came 400 ps late. A branch longer than spine_step gets
# repeaters. With a step of 400 um the root's two 300 um branches had none,
# and on run T29's global routes they took 150 ps (west) and 102 ps (east)
# at FF where the clock stage had estimated 73 ps, so the partition pins
# spread from 389 to 473 ps at SS and the central register region came
# 140 ps before its western neighbours at FF. With one repeater in each
# (a step of 160 um, run T30 from T29's placement) the pins lie within
# 412 to 435 ps, setup after the repair on the global routes went from
# -39.8 to -0.7 ps and hold at FF from -106.0 to -79.6 ps.
set block        [ord::get_db_block]
set spine_master [[ord::get_db] findMaster $clock_root_buffer]
set spine_step   160.0
set spine_nets   {}
set spine_count  0
set clock_net    [$block findNet core_clock]
if {$clock_net eq "NULL"} {
  error "cts: no core_clock net"
}

proc spine_buffer {x y} {
  global block spine_master spine_count
  set inst [odb::dbInst_create $block $spine_master core_clk_spine_$spine_count]
  incr spine_count
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc spine_net {driver} {
  global block spine_nets
  set net [odb::dbNet_create $block [$driver getName]_y]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  lappend spine_nets $net
  return $net
}

# A branch from a node to a child buffer, with repeaters every spine_step
proc spine_branch {node child} {
  global spine_step spine_y
  set from [dbu_to_um [lindex [$node getLocation] 0]]
  set to   [dbu_to_um [lindex [$child getLocation] 0]]
  set pieces [expr {max(1, int(ceil(abs($to - $from) / $spine_step)))}]
  set driver $node
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set repeater [spine_buffer [expr {$from + ($to - $from) * $piece / $pieces}] $spine_y]
    set net [[$driver findITerm Y] getNet]
    if {$net eq "NULL"} {
      set net [spine_net $driver]
    }
    [$repeater findITerm A] connect $net
    set driver $repeater
  }
  set net [[$driver findITerm Y] getNet]
  if {$net eq "NULL"} {
    set net [spine_net $driver]
  }
  [$child findITerm A] connect $net
}

# Each partition pin gets a buffer of its own just above it, so that the
# spine's last nets drive buffers only. The global router keeps a clock net
# on the clock layers (M5 to M7) only where it drives no clock sink, and a
# partition's core_clk pin is one: in run T32 the four last nets, 150 um
# each, were routed on M2 (46 ohm/um against M6's 12).
proc spine_pin_buffer {pin x} {
  global spine_y row_top
  set buffer [spine_buffer [expr {$x - 3.0}] [expr {$row_top + 1.08}]]
  set net [spine_net $buffer]
  $pin connect $net
  return $buffer
}

# Leaves in x order, paired up level by level. The last level drives the
# buffers of two partition pins. The root's net stays beside the root: each
# root branch starts at a head buffer next to it, and only the central
# region's root hangs on the root's net besides. In run T32 the root drove
# both branches' repeaters, 150 um either side, and the central region's
# balance chain, which the legalizer had put 32 um north of the spine; that
# net was routed along a detour toward the north edge and took 177 ps at FF.
proc spine_build {leaves {root 0}} {
  global spine_y spine_leaves
  if {[llength $leaves] == 2} {
    lassign [lindex $leaves 0] west_x west_pin
    lassign [lindex $leaves 1] east_x east_pin
    set node [spine_buffer [expr {($west_x + $east_x) / 2}] $spine_y]
    set net [spine_net $node]
    [[spine_pin_buffer $west_pin $west_x] findITerm A] connect $net
    [[spine_pin_buffer $east_pin $east_x] findITerm A] connect $net
    lappend spine_leaves [list $west_x $east_x $node \
      [[$west_pin getInst] getName] [[$east_pin getInst] getName]]
    return $node
  }
  set half [expr {[llength $leaves] / 2}]
  set west [spine_build [lrange $leaves 0 $half-1]]
  set east [spine_build [lrange $leaves $half end]]
  set x [expr {([dbu_to_um [lindex [$west getLocation] 0]] + [dbu_to_um [lindex [$east getLocation] 0]]) / 2}]
  set node [spine_buffer $x $spine_y]
  if {$root} {
    set net [spine_net $node]
    set west_head [spine_buffer [expr {$x - 4.0}] $spine_y]
    set east_head [spine_buffer [expr {$x + 4.0}] $spine_y]
    [$west_head findITerm A] connect $net
    [$east_head findITerm A] connect $net
    spine_branch $west_head $west
    spine_branch $east_head $east
  } else {
    spine_branch $node $west
    spine_branch $node $east
  }
  return $node
}

set leaves {}
set row_top 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  set box [$iterm getBBox]
  lappend leaves [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm]
  set row_top [expr {max($row_top, [dbu_to_um [[$inst getBBox] yMax]])}]
}
if {[llength $leaves] != $partition_count} {
  error "cts: [llength $leaves] partition core_clk pins on core_clock, $partition_count expected"
}
foreach leaf $leaves {
  [lindex $leaf 1] disconnect
}
set spine_y [expr {$row_top + 4.32}]
set spine_leaves {}
set spine_root [spine_build [lsort -real -index 0 $leaves] 1]
[$spine_root findITerm A] connect $clock_net
puts "cts: core_clk spine of $spine_count buffers to $partition_count partition pins at y $spine_y um"

# ---------------------------------------------------------------- partition scan clocks
# The RTL gates core_clock with scan_mode for the partitions' scan_clk pins.
# Synthesis folds that gate into the muxes' shared scan_mode AND scan_clk
# term, which placement then buffers across the die. Each partition gets a
# copy of the gate beside its pins instead, clocked from the spine leaf of
# its own core_clk pin, so that in shift its scan_clk pin is reached where
# and when its core_clk pin is. Fed from the port through repair buffers,
# the pins were reached 69 to 773 ps after the edge, against about 964 ps at
# the top's registers (sign-off S8 on run T22).
proc first_gate {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc source_port {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc drop_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set scan_gates {}
foreach leaf [lsort -real -index 0 $leaves] {
  set partition_inst [[lindex $leaf 1] getInst]
  set pin [$partition_inst findITerm scan_clk]
  set old_net [$pin getNet]
  set gate [first_gate $old_net]
  if {$gate eq "NULL"} {
    error "cts: no gate drives [$partition_inst getName]/scan_clk"
  }
  set enable_net NULL
  set clock_input ""
  set output ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    } elseif {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      if {[source_port [$iterm getNet]] eq "scan_mode"} {
        set enable_net [$iterm getNet]
        set enable_input [[$iterm getMTerm] getName]
      } else {
        set clock_input [[$iterm getMTerm] getName]
      }
    }
  }
  if {$enable_net eq "NULL" || $clock_input eq "" || ![string match AND2* [[$gate getMaster] getName]]} {
    error "cts: [$gate getName] driving [$partition_inst getName]/scan_clk is no AND of scan_mode"
  }
  set index [llength $scan_gates]
  set copy [odb::dbInst_create $block [$gate getMaster] core_clk_scan_gate_$index]
  set copy_net [odb::dbNet_create $block core_clk_scan_gate_${index}_y]
  $copy_net setSigType CLOCK
  [$copy findITerm $enable_input] connect $enable_net
  [$copy findITerm $output] connect $copy_net
  $pin disconnect
  $pin connect $copy_net
  drop_unloaded_buffers $old_net
  set box [$pin getBBox]
  $copy setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [um_to_dbu [expr {$row_top + 1.08}]]
  $copy setPlacementStatus PLACED
  [$copy findITerm $clock_input] connect [[$partition_inst findITerm core_clk] getNet]
  lappend scan_gates $copy
  puts "cts: [$partition_inst getName]/scan_clk gated by [$copy getName] from spine leaf [[[$partition_inst findITerm core_clk] getNet] getName]"
}

# ---------------------------------------------------------------- spine protection
# The spine keeps double width and spacing and is never buffered again. In
# run T10 a repair buffer split a west branch, whose net then detoured
# through the channels (80 fF where 15 fF was estimated, 379 ps).
create_ndr -name core_clk_spine -spacing {*2} -width {*2}
foreach net $spine_nets {
  assign_ndr -ndr core_clk_spine -net [$net getName]
}

# ---------------------------------------------------------------- register regions
# The top's registers hang on the spine nearest them, each region through a
# root of its own, so that every local tree is short and starts where its
# partitions' clock starts. Each last spine buffer feeds two regions, one
# over each of its partitions, and the spine root feeds one more for the
# central logic. In run T10 all hung on one root at the clock mux and their
# tree spread 360 ps; in run T12 one region per last buffer still left the
# central registers about 200 ps late, at the far ends of two wide trees.
set regions {}
foreach leaf [lsort -real -index 0 $spine_leaves] {
  lassign $leaf west_x east_x node west_name east_name
  lappend regions [list $west_x $node [list $west_name $east_name]]
  lappend regions [list $east_x $node [list $west_name $east_name]]
}
set partition_names {}
foreach leaf $spine_leaves {
  lappend partition_names [lindex $leaf 3] [lindex $leaf 4]
}
lappend regions [list [dbu_to_um [lindex [$spine_root getLocation] 0]] $spine_root $partition_names]
set regions [lsort -real -index 0 $regions]

set region_roots {}
set region_nets  {}
set region_x     {}
set index 0
foreach region $regions {
  lassign $region x node
  set root [odb::dbInst_create $block $spine_master core_clk_region_root_$index]
  set net  [odb::dbNet_create $block core_clock_region_$index]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  [$root findITerm A] connect [[$node findITerm Y] getNet]
  $root setLocation [um_to_dbu $x] [um_to_dbu [expr {$spine_y + 2.16}]]
  $root setPlacementStatus PLACED
  lappend region_roots $root
  lappend region_nets  $net
  lappend region_x     $x
  incr index
}

proc nearest_region {x} {
  global region_x
  set best 0
  for {set index 1} {$index < [llength $region_x]} {incr index} {
    if {abs([lindex $region_x $index] - $x) < abs([lindex $region_x $best] - $x)} {
      set best $index
    }
  }
  return $best
}

proc inst_x {inst} {
  set box [$inst getBBox]
  return [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# The SRAM clock pins are left out: they come off the tree below and get
# buffers of their own. Counted here, they kept two regions without a
# register, which the balance then padded with 133 buffers each (run T20).
set region_sinks [lrepeat [llength $region_nets] 0]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $spine_root ||
      [[[$iterm getInst] getMaster] getName] eq $macro_name} {
    continue
  }
  set region [nearest_region [inst_x [$iterm getInst]]]
  $iterm disconnect
  $iterm connect [lindex $region_nets $region]
  lset region_sinks $region [expr {[lindex $region_sinks $region] + 1}]
}
puts "cts: top registers in [llength $region_nets] regions, sinks $region_sinks"

# A region without registers is taken out again.
for {set index [expr {[llength $regions] - 1}]} {$index >= 0} {incr index -1} {
  if {[lindex $region_sinks $index] > 0} {
    continue
  }
  odb::dbInst_destroy [lindex $region_roots $index]
  odb::dbNet_destroy [lindex $region_nets $index]
  foreach name {regions region_roots region_nets region_x region_sinks} {
    set $name [lreplace [set $name] $index $index]
  }
}

# Supplies are connected first, since global_connect passes over cells
# that are marked untouchable.
global_connect
foreach net $spine_nets {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match core_clk_spine_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Trees are built from the region roots, reg_clk and every clock gate
# output, and nowhere else, so the spine is left as it stands.
set tree_roots [list reg_clock]
foreach net $region_nets {
  lappend tree_roots [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_roots [$gated getName]
    }
  }
}
lappend clock_tree_options -clk_nets [join $tree_roots " "]
puts "cts: [llength $tree_roots] tree roots"

# The builder's clock-net repair stops at the untouchable spine (RSZ-3006),
# so the top's trees are built without it. repair_design after the tree
# still covers the region and leaf nets.
rename clock_tree_synthesis clock_tree_builder
proc clock_tree_synthesis {args} {
  clock_tree_builder {*}[lsearch -all -inline -not -exact $args -repair_clock_nets]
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

# Nearest flop of the SRAM's own resequencer, whose tree is core_clk. Each
# macro gets a clock buffer of its own beside its pins, because each clock
# pin loads 25 fF: in run T18 a group's eight pins hung on one net of the
# register tree (245 fF) and reached 1.56 ns of slew. The buffer's input
# goes two nets above that flop's leaf buffer, so that the macro is clocked
# about one buffer earlier than the flops: its inputs need about 50 ps of
# hold, and its setup paths have room to spare. Above a region root, the
# spine is left untouched and the region's own net is taken.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sram_clock_net {inst} {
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
  if {$best_net eq "NULL"} {
    return NULL
  }
  set net $best_net
  for {set level 0} {$level < 2} {incr level} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] ||
        [string match core_clk_region_root_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc sram_clock_buffer {inst net index} {
  global block clock_buffers
  set master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
  set buffer [odb::dbInst_create $block $master core_clk_sram_$index]
  set output [odb::dbNet_create $block core_clk_sram_${index}_y]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set xs {}
  set ys {}
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    $iterm connect $output
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  # Beside the pins, on the macro's pin side, where the legalizer finds room.
  set box [$inst getBBox]
  set pin_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set pin_y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set pin_x [expr {[$box xMin] - [um_to_dbu 2.0]}]
  } else {
    set pin_x [expr {[$box xMax] + [um_to_dbu 1.0]}]
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
}

# ---------------------------------------------------------------- balance
# Each region root is delayed until its registers meet the mean of its
# partitions' registers: their pin arrival plus the view's insertion.
proc pin_arrival_ps {pin_name corner} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set late -1
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock key_corner edge
    if {$clock eq "core_clk" && $key_corner eq $corner && $edge eq "rise"} {
      set late [expr {$seconds * 1e12}]
    }
  }
  return $late
}

# Gap of each region at SS, partitions' mean less the region registers' mean
proc region_gaps_ps {} {
  global block partition_insertion regions
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sums   [lrepeat [llength $regions] 0.0]
  set counts [lrepeat [llength $regions] 0]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [pin_arrival_ps [$inst getName]/CLK SS]
    if {$arrival < 0} {
      continue
    }
    set region [nearest_region [inst_x $inst]]
    lset sums   $region [expr {[lindex $sums $region] + $arrival}]
    lset counts $region [expr {[lindex $counts $region] + 1}]
  }
  set gaps {}
  set index 0
  foreach region $regions {
    set names [lindex $region 2]
    set partition_mean 0.0
    foreach name $names {
      set partition_mean [expr {$partition_mean + \
        ([pin_arrival_ps $name/core_clk SS] + $partition_insertion) / [llength $names]}]
    }
    set register_mean [expr {[lindex $sums $index] / max(1, [lindex $counts $index])}]
    puts [format "cts: region %d at SS, %d registers %.1f ps, partitions %.1f ps" \
      $index [lindex $counts $index] $register_mean $partition_mean]
    lappend gaps [expr {$partition_mean - $register_mean}]
    incr index
  }
  return $gaps
}

# One delay buffer in front of the given root buffer
proc balance_add {late_side name} {
  global block
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set input [$late_side findITerm A]
  set net [$input getNet]
  set untouchable [$net isDoNotTouch]
  $net setDoNotTouch 0
  set delay [odb::dbInst_create $block $delay_master core_clk_balance_$name]
  set delay_net [odb::dbNet_create $block core_clk_balance_${name}_y]
  $delay_net setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delay_net
  $input connect $delay_net
  $net setDoNotTouch $untouchable
  $delay setLocation {*}[$late_side getLocation]
  $delay setPlacementStatus PLACED
}

# The first buffer of each region measures the step, and each later round
# adds as many as the gap needs at the step last measured. A region stops
# within half a step of its partitions, on either side. A region later than
# its partitions is reported, since only the spine could move it.
proc balance_core_clock {} {
  global region_roots
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set count   [llength $region_roots]
  set added   [lrepeat $count 0]
  set wanted  [lrepeat $count 1]
  set steps   [lrepeat $count 25.0]
  set gaps    [region_gaps_ps]
  for {set round 0} {$round < 8} {incr round} {
    set busy 0
    set grew [lrepeat $count 0]
    for {set region 0} {$region < $count} {incr region} {
      set gap [lindex $gaps $region]
      if {$gap <= [lindex $steps $region] / 2 || [lindex $added $region] >= 40} {
        continue
      }
      set busy 1
      lset grew $region 1
      for {set step 0} {$step < [lindex $wanted $region]} {incr step} {
        balance_add [lindex $region_roots $region] ${region}_[lindex $added $region]
        lset added $region [expr {[lindex $added $region] + 1}]
      }
    }
    if {!$busy} {
      break
    }
    set previous $gaps
    set gaps [region_gaps_ps]
    for {set region 0} {$region < $count} {incr region} {
      if {[lindex $grew $region]} {
        set moved [expr {[lindex $previous $region] - [lindex $gaps $region]}]
        lset steps $region [expr {max(5.0, $moved / max(1, [lindex $wanted $region]))}]
      }
      lset wanted $region [expr {max(1, round([lindex $gaps $region] / [lindex $steps $region]))}]
    }
  }
  for {set region 0} {$region < $count} {incr region} {
    puts [format "cts: region %d, %d balance buffers, gap %.1f ps" \
      $region [lindex $added $region] [lindex $gaps $region]]
  }
}

proc level_after_tree {} {
  global sram_clock_pins
  balance_core_clock
  set index 0
  foreach inst [lsort -unique [lmap iterm $sram_clock_pins {$iterm getInst}]] {
    set net [sram_clock_net $inst]
    if {$net eq "NULL"} {
      error "cts: no core_clk leaf near [$inst getName]"
    }
    sram_clock_buffer $inst $net $index
    puts "cts: [$inst getName] clocked by core_clk_sram_$index from [$net getName]"
    incr index
  }
  puts "cts: SRAM clock pins hung on the register tree through $index buffers"
}

# ---------------------------------------------------------------- lockup latches
# The stitch puts the lockup latch that ends each segment at the partition's
# scan_in pin, but clocks it from the segment's last flop, so its clock pin
# hung a long wire on that flop's leaf. The latch moves beside the flop as
# soon as the chains stand, and its output runs to the pin. Moved only after
# the repairs (runs T10 to T20), the latch was repaired where it first stood:
# in run T20, 161 hold buffers at scan_lockup_0_0 and still -29.2 ps at FF.
proc level_after_stitch {} {
  global block
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        $inst setLocation {*}[[$iterm getInst] getLocation]
        incr moved
      }
    }
  }
  puts "cts: $moved lockup latches moved beside their drivers"
}
