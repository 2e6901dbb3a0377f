# TILE CLOCK TRUNK
# A balanced binary trunk in the north margin: the root at the clk port, one branch point for each
# half of the strip, one for each pair of tiles and a driver above each tile's clk pin. The halves
# mirror each other about the shared column, and the tiles of a half are evenly spaced, so every
# tile sees the same buffers and the same wire. Repeaters split any span longer than TRUNK_SPAN um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set span [expr {$::env(TRUNK_SPAN) * $dbu}]
set port_net [[$block findBTerm clk] getNet]

set pins {}
foreach iterm $::tile_clock_pins {
  set box [$iterm getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $iterm]
}
set pins [lsort -integer -index 0 $pins]
if {[llength $pins] != 8} { error "Clock: [llength $pins] tile clock pins, expected 8" }
set trunk_y [expr {[lindex $pins 0 1] + round($::env(TRUNK_OFFSET) * $dbu)}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

set count 0
proc trunk_buffer {x y input_net} {
  global block master count
  set name "clktrunk_$count"
  incr count
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# A buffer at the far end of the span, with repeaters evenly spaced ahead of it.
proc trunk_span {from_x to_x y input_net} {
  global span
  set pieces [expr {max(1, int(ceil(abs($to_x - $from_x) / double($span))))}]
  set net $input_net
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set net [trunk_buffer [expr {$from_x + ($to_x - $from_x) * $piece / $pieces}] $y $net]
  }
  return $net
}

proc centre {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

set root [trunk_buffer $root_x $trunk_y $port_net]
foreach half {0 1} {
  set half_pins [lrange $pins [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_x [centre [lmap pin $half_pins {lindex $pin 0}]]
  set half_net [trunk_span $root_x $half_x $trunk_y $root]
  foreach pair {0 1} {
    set pair_pins [lrange $half_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_x [centre [lmap pin $pair_pins {lindex $pin 0}]]
    set pair_net [trunk_span $half_x $pair_x $trunk_y $half_net]
    foreach pin $pair_pins {
      set tile_net [trunk_span $pair_x [lindex $pin 0] $trunk_y $pair_net]
      [lindex $pin 2] connect $tile_net
    }
  }
}
puts "Clock: trunk of $count buffers to the eight tiles"
detailed_placement

# REGISTER TREE DELAY
# The top's registers must meet the tiles' registers at one mean arrival: the tile pins' arrival plus
# the tile's own mean latency from its pin, which the tile's slow view records.
# Delay buffers go in between the clk port and the register tree until its mean arrival reaches that.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc tile_pin_arrival {} {
  set times {}
  foreach iterm $::tile_clock_pins {
    # midway between the early and late derates
    lappend times [expr {[get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise] / 1.05}]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
lassign [tile_pin_arrival] pin_early pin_late
set file [open $::env(TILE_CLOCK_FILE)]
set tile_latency [string trim [read $file]]
close $file
set target [expr {($pin_early + $pin_late) / 2 + $tile_latency}]
puts [format "Clock: tile pins at %.1f to %.1f ps, top registers due at %.1f ps" $pin_early $pin_late $target]

set loads {}
foreach iterm [$port_net getITerms] {
  if {![string match clktrunk_* [[$iterm getInst] getName]]} { lappend loads $iterm }
}
if {![llength $loads]} { error "Clock: no register tree on the clk port" }
set delay_master [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)]
set root_box [[[lindex $loads 0] getInst] getBBox]
set inserted 0
while {[mean_clock_arrival clk slow] < $target - 8} {
  if {$inserted >= 60} { error "Clock: 60 delay buffers do not bring the registers to $target ps" }
  set inst [odb::dbInst_create $block $delay_master "clkdelay_$inserted"]
  $inst setLocation [$root_box xMin] [$root_box yMin]
  $inst setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block "clkdelay_${inserted}_net"]
  $delayed setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $delayed
  set loads [list [$inst findITerm A]]
  incr inserted
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
lassign [tile_pin_arrival] pin_early pin_late
puts [format "Clock: %d delay buffers ahead of the register tree; tile pins %.1f to %.1f ps, top registers %.1f ps" \
  $inserted $pin_early $pin_late [mean_clock_arrival clk slow]]
