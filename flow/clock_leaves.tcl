# LEAF SPLIT
# The router takes leaf nets on M2 and M3 like signals, so leaf slews are read with M3's resistance.
# A leaf with sinks far from its buffer, or whose slowest register clock pin reads over the limit (ps
# at SS), is split between its buffer and a copy, and each is placed at the centre of its sinks.
proc leaf_slew {pin} {
  return [[lindex [$pin vertices] 0] slew_scenes_string rise [list [sta::find_scene slow]] max 0 3]
}

proc sinks_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc place_centred {inst point} {
  lassign $point x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# {net {register clock pins}}, clock gates, hardened blocks and unconnected SRAM clocks aside
proc clock_leaves {} {
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || $cell eq "sdm_tile"} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    dict lappend leaves $net $pin
  }
  return $leaves
}

proc split_slow_leaves {limit reach keep_pattern} {
  set block [ord::get_db_block]
  set_wire_rc -clock -layer M3
  set split 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set found 0
    dict for {net pins} [clock_leaves] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength $pins] < 2} continue
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [regexp $keep_pattern [$inst getName]]} continue
      # Sinks more than reach um from the buffer go to the copy, or else, on a slow leaf, the far half
      # of the sinks' box.
      set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
      lassign [[$inst findITerm Y] getAvgXY] found dx dy
      set keep {}
      set give {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        if {abs($px - $dx) + abs($py - $dy) > $reach * 1000} { lappend give $iterm } else { lappend keep $iterm }
      }
      if {![llength $give] || ![llength $keep]} {
        set worst 0.0
        foreach pin $pins { set worst [expr {max($worst, [leaf_slew $pin])}] }
        if {$worst <= $limit} continue
        set box [$net getTermBBox]
        set axis [expr {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin] ? 1 : 2}]
        set sorted [lsort -integer -index $axis [lmap iterm $iterms {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]]
        set half [expr {[llength $sorted] / 2}]
        set keep [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
        set give [lmap item [lrange $sorted $half end] {lindex $item 0}]
      }

      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$round"]
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$round"]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach iterm $give {
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_centred $inst [sinks_centre $keep]
      place_centred $copy [sinks_centre $give]
      incr found
    }
    incr split $found
    if {!$found} break
  }
  return $split
}

# DUMMY LOADS
# The tree builder balances leaf loads with inverters that legalization can leave far from their net,
# where one stretched a three-register leaf by 86 um and its clock slew to 96 ps at TT.
proc drop_far_loads {reach} {
  set dropped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkload* [$inst getName]]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    lassign [$input getAvgXY] found lx ly
    lassign [[$net getFirstOutput] getAvgXY] found dx dy
    if {abs($lx - $dx) + abs($ly - $dy) <= $reach * 1000} continue
    odb::dbInst_destroy $inst
    incr dropped
  }
  return $dropped
}
