set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE OUTLINE
# Cells grow by OUTLINE_CELL_GROWTH through scan, repair and the clock tree, so the core is sized for the grown area.
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT_RATIO)
set core_area [expr {($cell_area * (1.0 + $::env(OUTLINE_CELL_GROWTH)) + $macro_area) / $utilization}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set height [expr {ceil($width * $aspect / $row_height) * $row_height}]

# A held outline wins over the computed one, since the engine's floorplan is built around it.
if {[info exists ::env(OUTLINE_CORE)] && [llength $::env(OUTLINE_CORE)] == 2} {
  lassign $::env(OUTLINE_CORE) width height
  puts [format "Outline: held at %.2f x %.2f um, %.1f%% of it for the grown cells and the macros" \
    $width $height [expr {100.0 * ($cell_area * (1.0 + $::env(OUTLINE_CELL_GROWTH)) + $macro_area) / ($width * $height)}]]
}
set margin $::env(OUTLINE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.0f%% after %.0f%% growth" \
  $cell_area $macro_area $width $height $::env(OUTLINE_UTILIZATION) [expr {100 * $::env(OUTLINE_CELL_GROWTH)}]]
