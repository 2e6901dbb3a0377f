source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set ::delay_master [[ord::get_db] findMaster $::env(TAP_DELAY_BUFFER)]

proc read_number {path} {
  set file [open $path]
  set value [string trim [read $file]]
  close $file
  return $value
}
set ::tile_latency [dict create slow [read_number $::env(TILE_CLOCK_SLOW)] fast [read_number $::env(TILE_CLOCK_FAST)]]

proc update_timing {} {
  estimate_parasitics -$::clock_parasitics
  sta::worst_slack_cmd max
}

# Arrivals are read midway between the early and late derates, in ps.
proc arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [arrival $pin $corner]}] }
  return [expr {$total / [llength $pins]}]
}

proc pin_slew {pin} {
  return [[lindex [$pin vertices] 0] slew_scenes_string rise [list [sta::find_scene slow]] max 0 3]
}

# The top's register clock pins, clock gates aside, as {net {pins}}.
proc register_leaves {} {
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || $cell eq "sdm_tile"} continue
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $pin
  }
  return $leaves
}

# The tap above a clock net, found by walking up the tree: station_N, shared or gates_UNIT_N.
set ::tap_above {}
proc tap_of_net {net} {
  if {[dict exists $::tap_above $net]} { return [dict get $::tap_above $net] }
  set tap ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^clk(?:tap|gate)_(.*)$} [$inst getName] -> name]} {
      set tap [expr {[string match clkgate* [$inst getName]] ? "gates_$name" : $name}]
    } else {
      set input [clock_input $inst]
      if {$input ne "NULL"} { set tap [tap_of_net [$input getNet]] }
    }
  }
  dict set ::tap_above $net $tap
  return $tap
}

proc tap_of {pin} {
  return [tap_of_net [[sta::sta_to_db_pin $pin] getNet]]
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A chain of delay buffers between an input pin and its net, placed at the pin's cell.
set ::delay_count 0
proc insert_delays {iterm count prefix} {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set feed [$iterm getNet]
    $iterm disconnect
    set name "${prefix}_$::delay_count"
    incr ::delay_count
    set inst [odb::dbInst_create $block $::delay_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $iterm connect $net
  }
}


proc taps {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk(tap|gate)_(.*)$} [$inst getName] -> kind name]} {
      dict set found [expr {$kind eq "gate" ? "gates_$name" : $name}] $inst
    }
  }
  return $found
}

# Mean arrival of the tile registers for a tap: its own tile's for a station, all eight for the column.
proc tap_targets {} {
  set pins {slow {} fast {}}
  for {set index 0} {$index < 8} {incr index} {
    set pin [get_pins u_tile_$index/clk]
    foreach corner {slow fast} { dict set pins $corner $index [arrival $pin $corner] }
  }
  set targets {}
  dict for {tap inst} [taps] {
    foreach corner {slow fast} {
      set times [dict get $pins $corner]
      set pin [expr {[string match station_* $tap] ? [dict get $times [string index $tap end]] : [tcl::mathop::+ {*}[dict values $times]] / 8.0}]
      dict set targets $tap $corner [expr {$pin + [dict get $::tile_latency $corner]}]
    }
  }
  return [list $targets $pins]
}

proc tap_registers {} {
  set ::tap_above {}
  set registers {}
  dict for {net pins} [register_leaves] {
    foreach pin $pins { dict lappend registers [tap_of $pin] $pin }
  }
  return $registers
}

proc tap_error {registers targets} {
  set errors {}
  foreach corner {slow fast} { lappend errors [expr {[mean_arrival $registers $corner] - [dict get $targets $corner]}] }
  return $errors
}

# The delay buffers ahead of a tap, nearest first.
proc delay_chain {tap} {
  set chain {}
  set driver [[[$tap findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clkdelay_* [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $chain
}
