source $::env(SRAM_CLOCK_TCL)

# GATED BRANCHES
# The tree builder balances a clock gate's subtree against the free branches only coarsely: at
# placement the gated registers of the read skid arrived 25 ps before the rest. A branch whose
# registers arrive early gets delay buffers ahead of its gate, up to the mean arrival of the free
# registers. Late branches stay, since taking their gates' clock from higher in the tree loaded the
# upper levels and made the free leaves later still. The share of skew that the specification
# gives the tile is 50 ps.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(GATE_DELAY_BUFFER)]
set tolerance $::env(GATE_BALANCE_TOLERANCE)

proc arrival {iterm} {
  set pin [sta::find_pin [$iterm getName /]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match SDFH* [$master getName]]}]
}

# Register clock pins below a net, through buffers and inverters but not through another gate.
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[is_register $inst]} {
      lappend found $iterm
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[registers_below $output] }
    }
  }
  return $found
}

# A net that only buffers separate from the clock port.
proc ungated_net {net} {
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]
set delays 0
estimate_parasitics -placement
set free {}
set all {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL"} continue
  lappend all [arrival $clock]
  if {[ungated_net $net]} { lappend free [arrival $clock] }
}
set target [mean $free]
puts [format "Clock: %d registers, %d on free branches at a mean of %.1f ps, spread %.1f ps" [llength $all] \
  [llength $free] $target [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

for {set round 0} {$round < 2} {incr round} {
  foreach gate $gates {
    set registers [registers_below [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    set offset [expr {[mean [lmap iterm $registers {arrival $iterm}]] - $target}]
    if {$offset >= -$tolerance} continue

    # buffers of about 12 ps each at SS, placed on the gate
    set count [expr {max(1, int(round((-$offset - $tolerance / 2.0) / 12.0)))}]
    set clock [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set feed [$clock getNet]
      $clock disconnect
      set name "clkdelay_gate_$delays"
      incr delays
      set buffer [odb::dbInst_create $block $delay_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $clock connect $net
    }
  }
  estimate_parasitics -placement
}
set all [lmap inst [$block getInsts] {
  if {![is_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} continue
  arrival [$inst findITerm CLK]
}]
puts [format "Clock: %d delay buffers ahead of gates, spread %.1f ps" $delays \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
