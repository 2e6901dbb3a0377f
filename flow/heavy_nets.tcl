# HEAVY NETS
# On nets of many loads the routed slew came out up to 1.5 times the global route's estimate (a
# 110-load reorder net at 330.7 ps against 320 in clean_signoff_fifteenth, after a repair that aims
# 30% under the limit). The repair sees such a net as met, so here its loads farther from the driver
# go to a buffer of their own, placed among them, until the estimate at every load is under
# HEAVY_NET_SLEW. Runs inside an open incremental global route, ahead of legalization, so a net
# made in one round has no route in the next and keeps the slew of its first estimate there, which
# can split it once more.
set block [ord::get_db_block]
set db [ord::get_db]
set heavy_fanout $::env(HEAVY_NET_FANOUT)
set heavy_slew $::env(HEAVY_NET_SLEW)
set units [$block getDbUnitsPerMicron]

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc worst_load_slew {loads} {
  set worst 0
  foreach iterm $loads {
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set split_count 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set heavy {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
    set loads [net_loads $net]
    if {[llength $loads] < $heavy_fanout} continue
    set slew [worst_load_slew $loads]
    if {$slew > $heavy_slew} { lappend heavy [list $net $loads $slew] }
  }
  if {![llength $heavy]} break

  foreach entry $heavy {
    lassign $entry net loads slew
    set driver [$net getFirstOutput]
    lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y

    # the half of the loads farther from the driver along the longer side of their box
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend xs $x
      lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set origin [expr {$axis == 1 ? $driver_x : $driver_y}]
    set ranked {}
    foreach iterm $loads {
      set coordinate [lindex [$iterm getAvgXY] $axis]
      lappend ranked [list $iterm [expr {abs($coordinate - $origin)}]]
    }
    set ranked [lsort -real -index 1 $ranked]
    set far [lmap pair [lrange $ranked [expr {[llength $ranked] / 2}] end] { lindex $pair 0 }]

    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {double($sum_x) / [llength $far] / $units}]
    set center_y [expr {double($sum_y) / [llength $far] / $units}]

    # the driver's threshold flavour, LVT behind a gate or register
    set flavour L
    regexp {_ASAP7_75t_(\w+)$} [[[$driver getInst] getMaster] getName] -> flavour
    set name heavy_split_$split_count
    insert_buffer -buffer_cell $::env(HEAVY_NET_BUFFER)_$flavour -load_pins [lmap iterm $far { $iterm getName }] \
      -location [list $center_x $center_y] -buffer_name $name -net_name ${name}_net
    puts [format "Heavy net %s: %d loads, %.1f ps at worst, %d farther loads to %s" \
      [$net getName] [llength $loads] $slew [llength $far] $name]
    incr split_count
  }
}
estimate_parasitics -global_routing
puts "Heavy nets: $split_count buffers inserted"
