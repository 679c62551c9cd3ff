# ============================================================================
# db_cells.tcl
# Core outline and cell counts by master
# ============================================================================

source flow/lib/platform.tcl

read_db $::env(REPORT_DB)

set block [ord::get_db_block]
set units [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::units}]
}

set core [$block getCoreArea]
puts "CORE [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

# ---------------------------------------------------------------- masters in use
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set kind [string map {" " _} [$master getType]]
  puts "MASTER $name $kind $count $area"
}

# ---------------------------------------------------------------- scan growth
# Area that a plain flop gains when it is swapped for its scan twin.
set flop_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
if {$flop_master ne "NULL" && $scan_master ne "NULL"} {
  set growth [expr {([um [$scan_master getWidth]] - [um [$flop_master getWidth]]) * [um [$flop_master getHeight]]}]
  puts "SCANGROWTH $growth"
}

puts "REPORT DONE"
