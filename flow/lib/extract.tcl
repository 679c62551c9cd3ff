# ============================================================================
# extract.tcl
# Parasitics of the final database per corner
# ============================================================================

source flow/lib/common.tcl

read_physical
load_stage 6_final

# ---------------------------------------------------------------- routed nets
# An unrouted database extracts without complaint into pin loads alone.
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets == 0} {
  error "extract: $build_dir/6_final.odb holds no routed net"
}
puts "extract: $routed_nets routed nets"

# ---------------------------------------------------------------- extraction
# ASAP7 has one set of extraction rules, so the SPEF of every corner carries
# the same RC and only the Liberty differs between corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# write_spef only informs when it has nothing to write, so each file is
# checked after it.
foreach {corner files voltage temperature} $corner_table {
  set spef $build_dir/6_final_$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extract: $spef was not written"
  }
}
