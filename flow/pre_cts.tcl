# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and higher, about 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, together with the clock gates,
# and clock them far from the registers. Their clock pins leave the net here and join the register
# tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend ::sram_clock_pins $iterm
  $iterm disconnect
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# CLOCK GATES
# Each gate drives a subtree of 8 to 330 registers. The strong SLVT gate keeps its delay and
# output slew small, so that gated and free branches balance with few delay buffers.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_TREE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  incr gates
}
puts "Clock: $gates clock gates on [$gate_master getName]"
