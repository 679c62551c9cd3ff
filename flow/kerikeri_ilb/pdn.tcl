# ============================================================================
# pdn.tcl
# Top-level power grid
# ============================================================================

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails, M5 and M6 straps feed the strip. M7 straps run over the whole die
# and pick up the partitions' M6 pins, and an M8 and M9 mesh above them
# carries the supply from the bumps.
# A partition draws its current at the centre of its M6 supply pins, which
# are 32 nm wide, so a VDD and VSS pair of M7 straps is centred over every
# partition: the M7 pitch is a twelfth of the partition pitch. In run T10,
# 3.5 um of pin run between the nearest M7 via and the centre carried
# 23.8 mV, and the 1.6 um M8 straps at 25 um another 15.2 mV. M8 may be no
# wider than 2 um, so its straps are doubled in number instead.
set m7_width   0.544
set m7_spacing 0.32
set m7_pitch   [expr {$partition_pitch / 12}]
set m7_offset  [expr {fmod($partition_width / 2 - $m7_spacing / 2 - $m7_width / 2, $m7_pitch)}]
set m7_offset  [dbu_to_um [um_to_dbu $m7_offset]]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 12.5  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0  -offset 4.0
# The rails overlap along every row, and pdngen fills the whole overlap with
# V1 cuts at their minimum pitch: 8.6 million at the top and 1.1 million in
# the partition, which made up most of the detailed router's shape database
# (run T12 record, section 5). One cut every 0.54 um keeps the rails joined.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------- partitions
define_pdn_grid -name partition -macro -cells $partition -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------- SRAMs
# Each SRAM draws about 15 mA over 8.4 x 33.6 um. With only the core's M6
# and M7 above its M5 straps, 11.1 mV of the 19.1 mV that sign-off S7 read
# at the worst SRAM (run T22) lay between its M4 pins and the M8 straps, so
# the macro grid carries its own M5, M6 and M7 up to the core's M8. M6 and
# M7 stop at 0.544 um, the widest entry of the kit's width table.
# The halo reaches the core's north edge, because pdngen cannot join the
# core's M6 left over the macros once the macro grid takes M7 (PDN-0179).
# Only tap cells stand there, on rails fed from the gaps. The 1 um side
# halo keeps the core's M7 pairs in the gaps between the macros.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_name} {
    set sram_box [$inst getBBox]
    break
  }
}
set sram_top_halo [dbu_to_um [expr {[[$block getCoreArea] yMax] - [$sram_box yMax]}]]

define_pdn_grid -name sram -macro -cells $macro_name -voltage_domains CORE -halo [list 1 2 1 $sram_top_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7  -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.32  -pitch 2.0  -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
