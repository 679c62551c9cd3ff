# ============================================================================
# write_netlist.tcl
# Netlist of one stage database for simulation
# ============================================================================

read_db $::env(SCAN_SHIFT_ODB)
write_verilog $::env(SCAN_SHIFT_NETLIST)

# ---------------------------------------------------------------- physical cells
# Taps, fillers and decaps have no signal pin and no Liberty function. Their
# names are listed for empty modules.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $physical [$master getName]]} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    dict set physical [$master getName] 1
  }
}
set stubs [open $::env(SCAN_SHIFT_STUBS) w]
foreach name [dict keys $physical] {
  puts $stubs $name
}
close $stubs
