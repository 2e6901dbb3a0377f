read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 12.0
set column 40.0
set check_title "Channel check"
source [file join [file dirname [info script]] check_common.tcl]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# TILES
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sdm_tile"} continue
  if {![regexp {^u_tile_([0-7])$} [$inst getName] -> index]} { stop "tile instance [$inst getName] is not one of u_tile_0 to u_tile_7" }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 8} { stop "[dict size $tiles] tiles in [$block getName], not 8" }

# STRIP
# West to east: tiles 0 to 3, the shared column, tiles 4 to 7. Six channels lie between neighbouring
# tiles. The fences are released after global placement, so on a later layout the shared column has
# no edge of its own, and the two channels beside it are measured together with it, against
# 12 + 40 + 12 um.
set widest 0.0
for {set index 1} {$index < 8} {incr index} {
  set west [[dict get $tiles [expr {$index - 1}]] getBBox]
  set east [[dict get $tiles $index] getBBox]
  set west_name u_tile_[expr {$index - 1}]
  if {[$east yMin] >= [$west yMax] || [$west yMin] >= [$east yMax]} {
    fail "$west_name and u_tile_$index do not stand in one row"
    continue
  }
  # Compared in database units, so that a channel of 12.001 um fails.
  set gap_units [expr {[$east xMin] - [$west xMax]}]
  set gap [um $gap_units]
  set allowed [expr {$index == 4 ? 2 * $limit + $column : $limit}]
  set verdict [expr {$gap_units >= 0 && $gap_units <= round($allowed * $dbu) ? "PASS" : "FAIL"}]
  set what [expr {$index == 4 ? "two channels and the shared column" : "channel"}]
  puts [format "%-9s to %-9s %8.3f um, %s (at most %.3f)  %s" $west_name u_tile_$index $gap $what $allowed $verdict]
  if {$index != 4} { set widest [expr {max($widest, $gap)}] }
  if {$gap < 0.0} {
    fail [format "%s overlaps u_tile_%d by %.3f um" $west_name $index [expr {-$gap}]]
  } elseif {$verdict eq "FAIL"} {
    fail [format "%s between %s and u_tile_%d is %.3f um" $what $west_name $index $gap]
  }
}
puts [format "widest channel between tiles %.3f um" $widest]

if {$failures} {
  puts "Channel check: FAIL"
  exit 1
}
puts "Channel check: PASS"
