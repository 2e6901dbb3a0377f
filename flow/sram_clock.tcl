# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the register tree
# SRAM_CLOCK_LEVELS above the leaf net nearest the pin. The buffer keeps the long stub off the
# tree's nets and holds the pin's slew.
# SRAM_CLOCK_LEVELS_BY_MASTER gives other levels to some SRAM masters. Each level up clocks the SRAM
# about 20 ps (FF) earlier, which pays the 50 ps hold time of its inputs out of their setup slack.
set block [ord::get_db_block]
set levels_by_master {}
if {[info exists ::env(SRAM_CLOCK_LEVELS_BY_MASTER)]} { set levels_by_master $::env(SRAM_CLOCK_LEVELS_BY_MASTER) }
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaf buffers of the ungated register tree: only buffers lie between them and the clock port
set root_net [[$block findBTerm clk] getNet]
proc ungated {inst root_net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq $root_net} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*" [$inst getName]]} continue
  set flops 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops && [ungated $inst $root_net]} { lappend leaves [list $inst {*}[box_centre [$inst getBBox]]] }
}
if {![llength $leaves]} { error "Clock: no leaf buffer of the register tree found" }

foreach iterm $::sram_clock_pins {
  set sram [$iterm getInst]
  set master_name [[$sram getMaster] getName]
  set levels [expr {[dict exists $levels_by_master $master_name] ? [dict get $levels_by_master $master_name] : $::env(SRAM_CLOCK_LEVELS)}]
  lassign [box_centre [$iterm getBBox]] x y
  set best ""
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $leaf 0]
      set best_distance $distance
    }
  }
  set tap [[$best findITerm Y] getNet]
  set upper $best
  set level 0
  while {$level < $levels} {
    set driver [[[$upper findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match "clk*" [[$driver getInst] getName]]} break
    set upper [$driver getInst]
    set tap [[$upper findITerm Y] getNet]
    incr level
  }

  set name "clkbuf_sram_[string map {/ _ . _ [ _ ] _} [$sram getName]]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  # beside the pin edge, on the logic side
  set side [expr {$x < [lindex [box_centre [$sram getBBox]] 0] ? -1 : 1}]
  set buffer_x [expr {$side < 0 ? $x - [$buffer_master getWidth] - 1000 : $x + 1000}]
  $buffer setLocation $buffer_x [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "Clock: [$sram getName] on $name from [$tap getName], $level levels above leaf [$best getName] at [expr {$best_distance / 1000.0}] um"
}
detailed_placement

# An SRAM left off the tree would be untimed and pass every check but equivalence.
foreach iterm $::sram_clock_pins {
  if {[$iterm getNet] eq "NULL"} { error "Clock: [[$iterm getInst] getName] has no clock" }
}
