# ============================================================================
# reroute.tcl
# Full detailed route of the last repair round's database
# ============================================================================
# Each repair round routes only the nets that it changed, against the rest
# held as special wiring. After the top's four rounds of run T37 the router
# ended with 51 violations, and sign-off's routing check found 1,514 on the
# final database (S20), nearly all corner spacing in the strip's centre
# between nets of the rounds and held neighbours. With every signal wire
# destroyed and the global-route guides kept, the router routed the same
# database from its guides to 0 violations (run T38). A level that sets
# REROUTE runs this stage after its last round.

source flow/lib/common.tcl

set from $::env(REROUTE_FROM)
set to   $::env(REROUTE_TO)
set iterations 9
if {[info exists ::env(REROUTE_ITERATIONS)]} {
  set iterations $::env(REROUTE_ITERATIONS)
}

read_physical
load_stage $from
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set block [ord::get_db_block]
set destroyed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "reroute: $destroyed wires destroyed, [llength $unguided] multi-pin nets without guides"
# A net without guides would be left open by the router.
if {[llength $unguided]} {
  error "reroute: nets without guides: [lrange $unguided 0 9]"
}

detailed_route -droute_end_iter $iterations -output_drc $report_dir/$to.drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "reroute: violations $violations"
check_antennas -report_file $report_dir/$to.antenna.rpt
save_stage $to
