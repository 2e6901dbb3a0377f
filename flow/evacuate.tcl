# CELLS OVER HARDENED BLOCKS
# Repair buffers on the long top wires are inserted along the wires, and many land over a tile, where
# the nearest rows are up to 100 um away in a channel or a margin. Each is moved just outside the
# nearest edge of its block first, so that legalization only has to settle it locally.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {$dbu / 2}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach area $blocks {
    if {$x <= [$area xMin] || $x >= [$area xMax] || $y <= [$area yMin] || $y >= [$area yMax]} continue
    set choices [list \
      [list [expr {$x - [$area xMin]}] [expr {[$area xMin] - [$box getDX] - $step}] [$box yMin]] \
      [list [expr {[$area xMax] - $x}] [expr {[$area xMax] + $step}] [$box yMin]] \
      [list [expr {$y - [$area yMin]}] [$box xMin] [expr {[$area yMin] - [$box getDY] - $step}]] \
      [list [expr {[$area yMax] - $y}] [$box xMin] [expr {[$area yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $choices] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
    break
  }
}
puts "Placement: $moved cells moved off the hardened blocks"
