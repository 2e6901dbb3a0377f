# PORT BUFFERS AT THEIR PORTS
# Global placement pulled each port buffer of the shared ports to its register, up to 137 um from the
# port in the shared column, which left the outside driver with that wire. Sign-off then found 325 ps
# of slew at input218/A and a hold miss on the desc_rsp wires that the estimates had shown as met. Each
# buffer goes back to its port, so the long wire is behind it and the repair buffers it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match {input[0-9]*} [$inst getName]] && ![string match {output[0-9]*} [$inst getName]]} continue
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$box getDX] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$box getDY] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$box getDY])}]
  $inst setLocation $x $y
  incr moved
}
puts "Placement: $moved port buffers moved to their ports"

source [file join [file dirname [info script]] .. evacuate.tcl]
global_connect
