read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each rail's bumps stand on a 50 um grid over its own M9 straps, the two rails offset by half a pitch.
set pitch 50.0
set output [open $::env(BUMP_FILE) w]
puts $output "\[power\]"
foreach net {VDD VSS} offset {12.5 37.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}] \
        [expr {double([$sbox yMin]) / $dbu}] [expr {double([$sbox yMax]) / $dbu}]]
    }
  }
  set points {}
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x bottom top
    for {set y [expr {$bottom + $offset}]} {$y < $top} {set y [expr {$y + $pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts $output "sources.$net = \[[join $points {, }]\]"
  puts "Bumps: [llength $points] on $net"
}
close $output
