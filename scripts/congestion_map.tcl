# ============================================================================
# congestion_map.tcl
# Track usage per tile from the global-route guides
# ============================================================================

# Each guide stands for one track along its layer's direction, spread over
# its width, so a tile's usage is the guide length through it, in tracks,
# over the tracks that the tile holds on that layer.

set odb_file  $::env(ODB)
set grid_file $::env(GRID)
set tile_um   [expr {[info exists ::env(TILE_UM)] ? $::env(TILE_UM) : 5.0}]
set layers    {M2 M3 M4 M5 M6 M7}

if {![file exists $odb_file]} {
  error "congestion_map: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set tile  [expr {round($tile_um * $dbu)}]
set columns [expr {int(ceil(double([$die xMax] - [$die xMin]) / $tile))}]
set rows    [expr {int(ceil(double([$die yMax] - [$die yMin]) / $tile))}]

# ---------------------------------------------------------------- layer capacity
array set pitch {}
array set horizontal {}
foreach name $layers {
  set layer [$tech findLayer $name]
  set pitch($name) [$layer getPitch]
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
}

# ---------------------------------------------------------------- guide demand
array set demand {}
set guide_count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![info exists pitch($name)]} {
      continue
    }
    incr guide_count
    set box [$guide getBox]
    set x0 [expr {[$box xMin] - [$die xMin]}]
    set x1 [expr {[$box xMax] - [$die xMin]}]
    set y0 [expr {[$box yMin] - [$die yMin]}]
    set y1 [expr {[$box yMax] - [$die yMin]}]
    set across [expr {$horizontal($name) ? ($y1 - $y0) : ($x1 - $x0)}]
    if {$across <= 0} {
      continue
    }
    for {set column [expr {$x0 / $tile}]} {$column <= ($x1 - 1) / $tile && $column < $columns} {incr column} {
      set overlap_x [expr {min($x1, ($column + 1) * $tile) - max($x0, $column * $tile)}]
      for {set row [expr {$y0 / $tile}]} {$row <= ($y1 - 1) / $tile && $row < $rows} {incr row} {
        set overlap_y [expr {min($y1, ($row + 1) * $tile) - max($y0, $row * $tile)}]
        set length [expr {$horizontal($name) ? $overlap_x : $overlap_y}]
        set share  [expr {($horizontal($name) ? $overlap_y : $overlap_x) / double($across)}]
        set key $name,$column,$row
        if {![info exists demand($key)]} {
          set demand($key) 0.0
        }
        set demand($key) [expr {$demand($key) + $length * $share}]
      }
    }
  }
}
if {$guide_count == 0} {
  error "congestion_map: $odb_file holds no global-route guide"
}

# ---------------------------------------------------------------- grid file
# One line per tile: column, row, then the usage of each layer.
set output [open $grid_file w]
puts $output "# tile_um $tile_um columns $columns rows $rows guides $guide_count layers $layers"
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set line [list $column $row]
    foreach name $layers {
      set capacity [expr {double($tile) * $tile / $pitch($name)}]
      set used [expr {[info exists demand($name,$column,$row)] ? $demand($name,$column,$row) : 0.0}]
      lappend line [format %.3f [expr {$used / $capacity}]]
    }
    puts $output [join $line " "]
  }
}
close $output
puts "congestion_map: $guide_count guides in $columns x $rows tiles of $tile_um um"
