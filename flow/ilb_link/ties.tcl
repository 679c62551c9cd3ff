# ============================================================================
# ties.tcl
# One tie cell per constant pin of the routed partition
# ============================================================================
# Synthesis maps every constant to one tie cell. In run P17 the TIEHI of the
# crossing resets drove 28 pins across the partition, and sign-off S30 read
# 324.5 ps of slew at FF on five of them, against 320. Each pin gets a tie
# cell beside it, legalized with the least movement (under 1 um in the first
# try), and the full route that follows routes every net from its guides.

source flow/lib/common.tcl

set from $::env(TIES_FROM)
set to   $::env(TIES_TO)

read_physical
read_timing SS
load_stage $from
read_constraints func
set_parasitic_model
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set block [ord::get_db_block]

# ---------------------------------------------------------------- tie pins
foreach {tie port} [list {*}$tie_high {*}$tie_low] {
  set library [get_name [get_property [lindex [get_lib_cell $tie] 0] library]]
  set tie_pin($tie) $library/$tie/$port
}

set before {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend before [[$iterm getNet] getName]
        puts [format "ties: %s drives %d pins" [$inst getName] [expr {[llength [[$iterm getNet] getITerms]] - 1}]]
      }
    }
  }
}

# ---------------------------------------------------------------- repair
remove_fillers
global_route -start_incremental
foreach tie [array names tie_pin] {
  repair_tie_fanout -separation 1 $tie_pin($tie)
}
detailed_placement
check_placement -verbose
filler_placement $fill_cells
global_connect
global_route -end_incremental

set ties 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    incr ties
  }
}
puts "ties: $ties tie cells after the repair"

save_stage $to
