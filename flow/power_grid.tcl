# UPC engine power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 to M7 over cells and macros, and M8 and
# M9 for power alone. The block pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary

# Vias
# V6 and V8 arrays at the default pitch break the cut spacing rules, so both
# get a cut pitch of their own.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The SRAM supply pins are M4 stripes across the macro. The core M5 straps
# cross them, so each macro only needs the M4 to M5 vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Read pin bands
# The accumulate hops between neighbouring channels cross the macros on M6,
# the only layer across them, at the height of their read pins, where the M6
# straps took one track in seven. An M6 obstruction over each SRAM, from its
# bottom edge to the top of its read pins, keeps pdngen's straps out of the
# band, and is removed once the grid is built. The straps stay in the
# channels, and the M5 straps over the macro meet M6 above the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$inst getBBox]
  set band_top [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[string match {rd_out*} [[$iterm getMTerm] getName]]} {
      set band_top [expr {max($band_top, [[$iterm getBBox] yMax])}]
    }
  }
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] $band_top] {expr {double($value) / $dbu}}]
  lappend read_bands [create_obstruction -layer M6 -region $region]
}

pdngen

# Free the bands for signal routing
foreach obstruction $read_bands {
  odb::dbObstruction_destroy $obstruction
}
puts "floorplan: M6 straps left out over [llength $read_bands] SRAM read pin bands"
