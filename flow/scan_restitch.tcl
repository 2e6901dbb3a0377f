# CHAINS BY CLOCK ARRIVAL
# Chains stitched by location alone cross between branches of the built tree at almost every link,
# and a link into a later-clocked flop needs hold buffers. The chains are stitched again here: flops
# are grouped by the clock net that reaches them, and the groups are taken in bins of SCAN_ARRIVAL_BIN
# ps of falling arrival. Inside a bin the groups follow a meander across the die, and each group is
# walked by nearest neighbour. Links between groups of one bin can run into a clock up to one bin
# later, links between bins run from a later to an earlier clock.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's second stage rides behind its first stage and is no group member of its own.
set followers {}
if {[info exists ::env(SCAN_SYNCHRONIZERS)]} {
  foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_SYNCHRONIZERS) [$inst getName]]} continue
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        dict set followers [$inst getName] [$iterm getInst]
      }
    }
  }
}
set second_stages [dict values $followers]

# GROUPS
set groups {}
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $second_stages} continue
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend groups [$clock_net getName] $inst
  incr flops [expr {[dict exists $followers [$inst getName]] ? 2 : 1}]
}
set bin $::env(SCAN_ARRIVAL_BIN)
set band [expr {20 * [$block getDbUnitsPerMicron]}]
set ranked {}
dict for {name members} $groups {
  set sta_pin [get_pins [[lindex $members 0] getName]/CLK]
  set arrival [get_property $sta_pin arrival_max_rise]
  set x 0
  set y 0
  foreach inst $members {
    lassign [centre $inst] ix iy
    incr x $ix
    incr y $iy
  }
  set x [expr {$x / [llength $members]}]
  set row [expr {($y / [llength $members]) / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend ranked [list [expr {-int($arrival / $bin)}] $row $along $members]
}
set ranked [lsort -integer -index 2 $ranked]
set ranked [lsort -integer -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]

# ORDER
# One sequence over every group, cut into equal chains.
set order {}
set here {0 0}
foreach group $ranked {
  set left [lindex $group 3]
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $left {
      lassign [centre $inst] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    set here [centre $inst]
    lappend order $inst
    if {[dict exists $followers [$inst getName]]} { lappend order [dict get $followers [$inst getName]] }
  }
}

# RESTITCH
# Each chain starts behind a buffer at its scan_in port and ends in a new buffer at its scan_out
# port. The old scan_out driver is not reused: a repair buffer there can also drive the old last
# flop's functional loads, which must stay on that flop.
set port_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
proc port_buffer {bterm input_net output_net name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$::port_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$::port_master getHeight])}]
  set inst [odb::dbInst_create $block $::port_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
}
set ::port_master $port_master

set count [llength $order]
set bounds {0}
for {set chain 1} {$chain < $chains} {incr chain} {
  set bound [expr {$chain * $count / $chains}]
  if {[lindex $order $bound] in $second_stages} { incr bound }
  lappend bounds $bound
}
lappend bounds $count
foreach inst $order { [$inst findITerm SI] disconnect }
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_port + $chain}]
  set members [lrange $order [lindex $bounds $chain] [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]]

  # scan_in: an input buffer that feeds nothing but scan inputs is kept, otherwise a new one goes in
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set port_net [$scan_in getNet]
  set loads [$port_net getITerms]
  set net ""
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] ne "SI"} { set net "" ; break }
    }
  }
  if {$net eq ""} {
    foreach iterm $loads { if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect } }
    set net [odb::dbNet_create $block "scan_in_${port}_buffered"]
    port_buffer $scan_in $port_net $net "scan_in_buffer_$port"
  }

  foreach inst $members {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # scan_out
  # The port's old net keeps the port's name, and any loads that it still has. Written out under that
  # name, it would become the port bit in the netlist and fight the new buffer, so it is renamed.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [$old_net getName] eq [$scan_out getName]} {
    $old_net rename "scan_out_${port}_loads"
  }
  set port_net [odb::dbNet_create $block "scan_out_${port}_port"]
  $scan_out connect $port_net
  port_buffer $scan_out $net $port_net "scan_out_buffer_$port"
  puts "Scan: chain $port holds [llength $members] flops"
}

# Buffers left without a load, from repairs of the old links, go. The resizer removes them, because it
# keeps the drivers of the netlist in a list of its own, and a cell destroyed behind its back made the
# next repair_design crash.
set total 0
estimate_parasitics -placement
while 1 {
  set dangling {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
    if {[string match clkload* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    lappend dangling [$inst getName]
  }
  if {![llength $dangling]} break
  # A name that the timer does not find would leave the list short, and an empty list removes every buffer.
  set cells {}
  foreach name $dangling {
    lappend cells {*}[get_cells -quiet [string map {/ \\/} $name]]
  }
  if {[llength $cells] != [llength $dangling]} { error "Scan: the timer does not find every one of [join $dangling {, }]" }
  set before [llength [$block getInsts]]
  rsz::remove_buffers_cmd $cells
  if {[llength [$block getInsts]] >= $before} { error "Scan: remove_buffers left the dangling buffers [join $dangling {, }]" }
  incr total [expr {$before - [llength [$block getInsts]]}]
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "Scan: $count flops restitched, $total dangling buffers removed"
