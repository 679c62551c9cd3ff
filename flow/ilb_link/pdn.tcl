# ============================================================================
# pdn.tcl
# Link partition power grid
# ============================================================================

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- rails and M5 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The rails overlap along every row, and pdngen fills the whole overlap with
# V1 cuts at their minimum pitch: 8.6 million at the top and 1.1 million in
# the partition, which made up most of the detailed router's shape database
# (run T12 record, section 5). One cut every 0.54 um keeps the rails joined.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}

pdngen

# ---------------------------------------------------------------- M6 straps
# The M6 straps are the partition's supply pins. Only a minimum-width M6
# wire fits between two reserved tracks, and pdngen builds no via onto a
# strap that narrow, so the straps and their VIA56 cuts are drawn here. Each
# VDD and VSS pair takes the two free tracks of one reserved-track period,
# and the pairs repeat every 14 periods (2.688 um).
set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set m5         [$tech findLayer M5]
set m6         [$tech findLayer M6]
set strap_via  [$tech findVia VIA56]
set m6_grid    [$block findTrackGrid $m6]
set m6_half    [expr {[$m6 getWidth] / 2}]
set cut_offset [um_to_dbu 0.029]
set pair_every 42
set core       [$block getCoreArea]

proc m5_straps {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend boxes [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return $boxes
}

set strap_count 0
foreach net_name {VDD VSS} track_phase {1 2} {
  set net   [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]

  set index 0
  foreach y [$m6_grid getGridY] {
    set phase [expr {$index % $pair_every}]
    incr index
    if {$phase != $reserved_phase + $track_phase} {
      continue
    }
    if {$y - $m6_half < [$core yMin] || $y + $m6_half > [$core yMax]} {
      continue
    }
    set cuts {}
    foreach strap [m5_straps $net] {
      lassign $strap x y0 y1
      if {$y - $m6_half > $y0 && $y + $m6_half < $y1} {
        lappend cuts [expr {$x - $cut_offset}] [expr {$x + $cut_offset}]
      }
    }
    if {![llength $cuts]} {
      continue
    }
    odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $m6_half}] \
      [$core xMax] [expr {$y + $m6_half}] STRIPE
    odb::dbBox_create $bpin $m6 [$core xMin] [expr {$y - $m6_half}] \
      [$core xMax] [expr {$y + $m6_half}]
    foreach x $cuts {
      odb::dbSBox_create $swire $strap_via $x $y STRIPE
    }
    incr strap_count
  }
  $bpin setPlacementStatus FIRM
}
puts "pdn: $strap_count M6 straps drawn"

# ---------------------------------------------------------------- reserved M6 tracks
set die [$block getDieArea]
set reserved_count [block_reserved_tracks $reserved_layer $reserved_every $reserved_phase \
  0 0 [dbu_to_um [$die xMax]] [dbu_to_um [$die yMax]]]
puts "pdn: $reserved_count reserved $reserved_layer tracks blocked"
