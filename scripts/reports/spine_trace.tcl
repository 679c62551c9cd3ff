# ============================================================================
# spine_trace.tcl
# core_clk arrival at every buffer from port to partition pins
# ============================================================================

source flow/lib/common.tcl

set corner $::env(CORNER)
read_physical
read_timing $corner
read_db $::env(ODB)
read_spef $::env(SPEF)
read_constraints func
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc late_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return -
  }
  set late -
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock key_corner edge
    if {$clock eq "core_clk" && $edge eq "rise"} {
      set late [format %.1f [expr {$seconds * 1e12}]]
    }
  }
  return $late
}

# Buffers and muxes only; the walk stops at registers, clock gates, latches,
# SRAMs and partition pins, and below the region roots.
proc walk {net depth} {
  global partition macro_name
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [$inst getName]/[[$iterm getMTerm] getName]
    if {$master eq $partition} {
      puts [format "%s%-34s %8s" [string repeat "  " $depth] $pin [late_arrival $pin]]
      continue
    }
    if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} $master] || $master eq $macro_name} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set out_pin [$inst getName]/[[$output getMTerm] getName]
      puts [format "%s%-34s %8s %8s  %s fanout %d" [string repeat "  " $depth] $pin \
        [late_arrival $pin] [late_arrival $out_pin] $master [expr {[llength [[$output getNet] getITerms]] - 1}]]
      if {![string match core_clk_region_root_* [$inst getName]]} {
        walk [$output getNet] [expr {$depth + 1}]
      }
    }
  }
}

puts "spine trace at $corner: pin, late arrival in, late arrival out (ps)"
walk [[[ord::get_db_block] findBTerm core_clk] getNet] 0
