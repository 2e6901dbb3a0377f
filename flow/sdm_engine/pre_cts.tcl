# CLOCK WIRE ESTIMATE
set_wire_rc -clock -layer M5

# TILE CLOCK PINS
# The tiles hang on a trunk of their own, built after the register tree (clock_trunk.tcl). Left on the
# net, they would join the clock gates on the tree builder's macro tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::tile_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend ::tile_clock_pins $iterm
  $iterm disconnect
}
puts "Clock: [llength $::tile_clock_pins] tile clock pins taken off the tree"

# CLOCK GATES
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_TREE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}
