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

# The tile's registers sit 70 ps closer behind its clk pin since its fourth run, and the shared
# column's taps then came 56 ps (SS) and 31 ps (FF) after them with no delay buffer left to take out.
# A chain of TILE_PIN_DELAY delay buffers ahead of every tile pin moves the tiles back to the column.
# The station feeds stay ahead of the chain, and the balance gives the stations their own delay.
set delay_master [[ord::get_db] findMaster $::env(TAP_DELAY_BUFFER)]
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
      dict set ::tile_leaf_nets [lindex $pin 3] $tile_net
      for {set stage 0} {$stage < $::env(TILE_PIN_DELAY)} {incr stage} {
        set x [expr {[lindex $pin 0] + ($stage + 1) * [$::trunk_master getWidth]}]
        set tile_net [trunk_buffer $x $trunk_y $tile_net clkpin_[lindex $pin 3]_$stage $delay_master]
      }
      [lindex $pin 2] connect $tile_net
    }
  }
}
puts "Clock: trunk of [expr {$::trunk_count + 1}] buffers to the eight tiles"

# STATION AND COLUMN FEEDS
# A tile's clk pin is the only load of its driver. Each station has a feed buffer of its own beside
# its tile's driver and on the same net, so the four pair nets carry the same loads. The station taps
# used to hang on the tile drivers' nets, which then ran 115 um to the station channel on whatever
# layers the router chose (60 um of M2 for tile 3), and tile 3's pin came 16 to 23 ps after tiles 0
# and 7 on the routed engine. The shared column hangs on station 4's feed, so that it follows the tile
# pins at both corners without loading a tile's branch. Behind the root and a chain of delay buffers
# it had met the tiles at SS and come about 25 ps early at FF.
set tap_master [[ord::get_db] findMaster $::env(TAP_BUFFER)]
set tap_offset [expr {2 * [$tap_master getHeight]}]
set ::clock_taps {}
set station_feeds {}
for {set index 0} {$index < 8} {incr index} {
  set driver [[[dict get $::tile_leaf_nets $index] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set x [expr {$x + [[$driver getMaster] getWidth] / 2}]
  set feed [trunk_buffer $x [expr {$y - $tap_offset}] [[$driver findITerm A] getNet] clkfeed_station_$index $::trunk_master]
  dict set station_feeds $index $feed
  dict set ::clock_taps station_$index [trunk_buffer $x [expr {$y - 2 * $tap_offset}] $feed clktap_station_$index $tap_master]
}
set feed [trunk_buffer $root_x [expr {$trunk_y - $tap_offset}] [dict get $station_feeds 4] clkfeed_shared $::trunk_master]
dict set ::clock_taps shared [trunk_buffer $root_x [expr {$trunk_y - 2 * $tap_offset}] $feed clktap_shared $tap_master]

# Routed, the trunk's M6 spans read 0.10 to 0.20 fF/um, depending on the signal wires beside them,
# and the spans next to the shared column were up to 10 ps slower than the outer ones. The trunk and
# the feeds therefore keep the tracks beside them free (TRUNK_SPACING times the minimum spacing).
create_ndr -name clock_trunk -spacing [list M6:M7 *$::env(TRUNK_SPACING)]
set rule [$block findNonDefaultRule clock_trunk]
foreach inst [$block getInsts] {
  if {[regexp {^clk(trunk|feed)_} [$inst getName]]} { [[$inst findITerm Y] getNet] setNonDefaultRule $rule }
}

# LOCAL TREES
# The shared feed drives the tap of the free registers and one tap for every ten clock gates of a
# unit, and the gates hang on those taps with no tree above them. The tree builder builds only below
# the register taps and below the gates.
set counts {}
set gates {}
foreach iterm $loads {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gates [lindex [split $name /] 0] $iterm
    continue
  }
  set tap shared
  if {[regexp {^u_station_([0-7])/} $name -> index]} { set tap station_$index }
  $iterm disconnect
  $iterm connect [dict get $::clock_taps $tap]
  dict incr counts $tap
}
set ::gate_taps {}
dict for {unit pins} $gates {
  set pins [lsort -integer -index 2 [lmap iterm $pins {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
  set groups [expr {int(ceil([llength $pins] / 10.0))}]
  set size [expr {int(ceil([llength $pins] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $members {lindex $pin 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $members {lindex $pin 2}]] / double([llength $members]))}]
    set net [trunk_buffer $x $y $feed clkgate_${unit}_$group $::trunk_master]
    foreach pin $members {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $net
    }
    dict set ::gate_taps gates_${unit}_$group $net
    dict incr counts gates_$unit [llength $members]
  }
}
puts "Clock: sinks on the taps: $counts"

# The tree builder builds below the taps and below every clock gate, and nowhere else.
set clock_nets [lmap net [dict values $::clock_taps] {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_nets [[[$inst findITerm GCLK] getNet] getName] }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
