# CLOCK WIRE ESTIMATE
# The engine's clock nets are routed on M6 and M7 (MIN_CLK_ROUTING_LAYER).
set_wire_rc -clock -layer M7

# CLOCK GATES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_TREE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}

# TILE CLOCK TRUNK
# A balanced binary trunk in the north margin: a root at the clk port, one branch point for each
# half of the strip, one for each pair of tiles and a driver above each tile's clk pin. The halves
# mirror each other about the shared column, and the tiles of a half are evenly spaced, so every
# tile sees the same buffers and the same wire. Repeaters split any span longer than TRUNK_SPAN um.
# The flow sources this file inside a procedure, so the procedures below share namespace variables.
set ::trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set ::trunk_span [expr {$::env(TRUNK_SPAN) * $dbu}]
set ::trunk_count 0
set port_net [[$block findBTerm clk] getNet]

proc trunk_buffer {x y input_net name master} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# A buffer at the far end of the span, with repeaters evenly spaced ahead of it.
proc trunk_span {from_x to_x y input_net} {
  set pieces [expr {max(1, int(ceil(abs($to_x - $from_x) / double($::trunk_span))))}]
  set net $input_net
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set net [trunk_buffer [expr {$from_x + ($to_x - $from_x) * $piece / $pieces}] $y $net "clktrunk_$::trunk_count" $::trunk_master]
    incr ::trunk_count
  }
  return $net
}

proc centre {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

set pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  regexp {u_tile_([0-9]+)$} [$inst getName] -> index
  set box [$iterm getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $iterm $index]
}
set pins [lsort -integer -index 0 $pins]
if {[llength $pins] != 8} { error "Clock: [llength $pins] tile clock pins, expected 8" }
foreach pin $pins { [lindex $pin 2] disconnect }
set trunk_y [expr {[lindex $pins 0 1] + round($::env(TRUNK_OFFSET) * $dbu)}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# The port drives only the root, so that the outside driver sees one small load.
set root [trunk_buffer $root_x $trunk_y $port_net clktrunk_root $::trunk_master]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne "clktrunk_root"} { lappend loads $iterm }
}
set ::tile_leaf_nets {}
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
      dict set ::tile_leaf_nets [lindex $pin 3] $tile_net
    }
  }
}
puts "Clock: trunk of [expr {$::trunk_count + 1}] buffers to the eight tiles"

# LOCAL TREES
# Each station's registers hang on a tap of its own tile's trunk leaf, and the shared column's on a
# tap of the root. The tree builder builds only below the taps and the clock gates. After the trees,
# delay buffers ahead of each tap bring its registers to the tile registers' mean arrival.
set tap_master [[ord::get_db] findMaster $::env(TAP_BUFFER)]
set ::clock_taps {}
for {set index 0} {$index < 8} {incr index} {
  set leaf [dict get $::tile_leaf_nets $index]
  set driver [[$leaf getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  dict set ::clock_taps station_$index [trunk_buffer $x [expr {$y - 2 * [$tap_master getHeight]}] $leaf clktap_station_$index $tap_master]
}
dict set ::clock_taps shared [trunk_buffer $root_x [expr {$trunk_y - 2 * [$tap_master getHeight]}] $root clktap_shared $tap_master]

set counts {}
foreach iterm $loads {
  set name [[$iterm getInst] getName]
  set tap shared
  if {[regexp {^u_station_([0-7])/} $name -> index]} { set tap station_$index }
  $iterm disconnect
  $iterm connect [dict get $::clock_taps $tap]
  dict incr counts $tap
}
puts "Clock: sinks on the taps: $counts"

# The tree builder builds below the taps and below every clock gate, and nowhere else.
set clock_nets [lmap net [dict values $::clock_taps] {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_nets [[[$inst findITerm GCLK] getNet] getName] }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
