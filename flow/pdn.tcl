# Power grid: rails on M1 and M2, straps on M5 to M7, a mesh on M8 and M9 under the bumps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and the lower straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# M7 in the two thirds of every 19.2 um period that are not reserved, two pairs in each
# third, VDD first. The reserved middle third stays clear.
set period $::env(M7_RESERVED_PERIOD_UM)
set third [expr {$period / 3.0}]
foreach start [list 0.4 [expr {2 * $third + 0.4}]] {
  foreach pair {0 1} {
    set m7_offset [expr {fmod($start + 3.2 * $pair - $core_left + 10 * $period, $period)}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.056 -pitch $period -offset $m7_offset
  }
}

# M8 and M9 as a mesh of pairs every eighth of the bump pitch, at the widest strap the rules
# allow (2 um), with the bumps centred between a VDD and a VSS strap. Each bump then lands on three straps
# of its own net, and current spreads in both layers from the whole bump.
set pitch [expr {$::env(BUMP_PITCH_UM) / 8.0}]
set first_bump [expr {$::env(BUMP_PITCH_UM) / 2.0}]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set m8_offset [expr {fmod($first_bump - $pitch / 4.0 + $die_bottom - $core_bottom + 10 * $pitch, $pitch)}]
set m9_offset [expr {fmod($first_bump - $pitch / 4.0 + $die_left - $core_left + 10 * $pitch, $pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing [expr {$pitch / 2.0 - 2.0}] -pitch $pitch \
  -starts_with POWER -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$pitch / 2.0 - 2.0}] -pitch $pitch \
  -starts_with POWER -offset $m9_offset

# Vias
# The default V6 and V8 arrays break the spacing rules between cuts, so both get a wider
# cut pitch. M7 straps only reach M6 and M8 outside the reserved stripes.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 rails across the whole macro, so M5 straps run over them.
# The macro grid has no halo below the macro (halo order: left, bottom, right, top). With
# the rows' halo there, the core's M5 straps stopped 0.46 um short of it, below the last
# rail under each macro, and that rail was fed only from the channels: the VSS hot spot of
# k2-signoff3 (2.55%) lay along it, under the transmit macros 5 to 7.
set halo [list $::env(MACRO_ROWS_HALO_X) 0 $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_64x64} -halo $halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
