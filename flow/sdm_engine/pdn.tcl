# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps over the engine's own rows, and M6 to M9 straps over the whole strip.
# M8 and M9 carry power only. The M9 straps are the supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5

# Mid-height of the tiles' M5 pins, from the core's lower edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdm_tile"} { set tile $inst; break }
}
set pin [lindex [[lindex [[[$tile getMaster] findMTerm VSS] getMPins] 0] getGeometry] 0]
set middle [expr {([[$tile getBBox] yMin] + ([$pin yMin] + [$pin yMax]) / 2.0 - [[$block getCoreArea] yMin]) / $dbu}]

# The drop analysis draws a tile's whole current from the middle of its M5 pins, so a VSS and VDD pair
# of the widest M6 and a pair of M8 straps run along that line, and the other M6 pairs sit halfway
# between. Each rail keeps one 0.288 um M6 strap every 10.8 um, as before, for the crossings' tracks.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.432 -pitch 10.8 -starts_with GROUND \
  -offset [expr {fmod($middle - 5.76, 10.8)}]
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.176 -pitch 10.8 -number_of_straps 1 -starts_with GROUND \
  -offset [expr {$middle - 0.36}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 7.2 -starts_with GROUND \
  -offset [expr {fmod($middle - 1.6, 7.2)}]

# M9 alternates VSS and VDD every 2.5 um, so that three straps of each rail lie under every bump pad
# (VSS pads 12.5 um and VDD pads 37.5 um from the core's edge, 50 um apart). M9 is 2.0 um wide at most.
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.25 -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# The tiles' supply pins are their M5 straps, which the M6 straps cross.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells sdm_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M6}
