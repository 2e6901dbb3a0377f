# PORT BUFFERS AT THE PINS
# Global placement pulls each port buffer towards its loads, some 150 um into the tile, and the top
# would then drive that wire through the pin, which the tile's timing model reduces to a lumped pin
# load. Each port buffer goes to the core edge beside its pin instead, and the legalizer finds it a
# site there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![[$inst getMaster] isCore] || ![string match "BUF*" [[$inst getMaster] getName]]} continue

  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Placement: $moved port buffers beside their pins"

source [file join [file dirname [info script]] .. scan_stitch.tcl]
