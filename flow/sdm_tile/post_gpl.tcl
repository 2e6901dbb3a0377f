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

# STRONG BUFFERS ON LONG INPUT WIRES
# The noc_in pin registers sit beside the reorder's SRAM pins, up to 140 um from their pins. On such a
# wire a BUFx2 gave 347 to 367 ps of slew at the register in clean_signoff_fourteenth against the
# 320 ps limit, about 1.6 times the placement estimate that the slew repair works from.
set long_wire [expr {$::env(PORT_LONG_WIRE) * [$block getDbUnitsPerMicron]}]
set db [ord::get_db]
set strengthened 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^BUFx(2|3|4|4f)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue

  lassign [$inst getLocation] x y
  set reach 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach sink [[$iterm getNet] getITerms] {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set reach [expr {max($reach, abs($sink_x - $x) + abs($sink_y - $y))}]
    }
  }
  if {$reach <= $long_wire} continue
  $inst swapMaster [$db findMaster $::env(PORT_STRONG_BUFFER)_$flavour]
  incr strengthened
}
puts "Placement: $strengthened port buffers on wires over $::env(PORT_LONG_WIRE) um take $::env(PORT_STRONG_BUFFER)"

source [file join [file dirname [info script]] .. scan_stitch.tcl]
