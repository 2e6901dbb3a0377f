# CLOCK BALANCE
# Every register of the top must meet the tile registers at one mean arrival: the tile pins' arrival
# plus the tile's own mean latency from its pin, which the tile's views record for each corner. The
# leaves are repaired and evened out first, then delay buffers ahead of each tap move its registers.
set ::clock_parasitics placement
source [file join [file dirname [info script]] clock_common.tcl]
set block [ord::get_db_block]

# LEAF REPAIR
# The router takes leaf nets on M2 and M3 like signals, and only the nets above them on M6 and M7, so
# leaf slews are read with M3's resistance, three times M7's. A register that the tree builder left
# on a branch net, among the leaf buffers, moves to the nearest leaf below that branch, and a leaf
# whose slowest pin reads over LEAF_SLEW is split between its buffer and a copy.
set_wire_rc -clock -layer M3
update_timing
set moved 0
dict for {net pins} [register_leaves] {
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend children $inst }
  }
  if {![llength $children]} continue
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found px py
    set best ""
    foreach child $children {
      lassign [[$child findITerm A] getAvgXY] found cx cy
      set distance [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $child] }
    }
    $iterm disconnect
    $iterm connect [[[lindex $best 1] findITerm Y] getNet]
    incr moved
  }
}

set split 0
for {set round 0} {$round < 3} {incr round} {
  update_timing
  set found 0
  dict for {net pins} [register_leaves] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength $pins] < 2} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^clk(tap|gate|feed)_} [$inst getName]]} continue
    set worst 0.0
    foreach pin $pins { set worst [expr {max($worst, [pin_slew $pin])}] }
    if {$worst <= $::env(LEAF_SLEW)} continue

    # Halve the sinks across the longer side of their box.
    set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
    set box [$net getTermBBox]
    set axis [expr {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin] ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lmap iterm $iterms {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]]
    set half [expr {[llength $sorted] / 2}]
    set keep [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
    set give [lmap item [lrange $sorted $half end] {lindex $item 0}]

    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$round"]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [odb::dbNet_create $block "[$net getName]_split$round"]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach iterm $give {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at $inst [centre $keep]
    place_at $copy [centre $give]
    incr found
  }
  incr split $found
  if {!$found} break
}
puts "Clock: $moved registers moved from branch nets to leaves, $split leaves split"
set_wire_rc -clock -layer M7

# LEAF BALANCE
# The leaves that the tree builder gives one tap differ by up to 30 ps. Each leaf gets delay buffers
# ahead of its driver until its registers' mean arrival is within half a buffer of the latest leaf of
# its tap, at most six.
update_timing
set step [expr {$::env(TAP_DELAY_STEP)}]
set leaf_means {}
dict for {net pins} [register_leaves] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  dict lappend leaf_means [tap_of [lindex $pins 0]] [list [mean_arrival $pins slow] [$driver getInst]]
}
set padded 0
set pads 0
dict for {tap leaves} $leaf_means {
  set means [lsort -real [lmap leaf $leaves {lindex $leaf 0}]]
  set latest [lindex $means end]
  puts [format "Clock: tap %s, %d leaves at %.1f to %.1f ps, median %.1f ps" $tap [llength $means] \
    [lindex $means 0] $latest [lindex $means [expr {[llength $means] / 2}]]]
  foreach leaf $leaves {
    lassign $leaf mean inst
    set count [expr {min(6, int(($latest - $mean) / $step + 0.5))}]
    if {$count < 1} continue
    insert_delays [clock_input $inst] $count clkpad
    incr padded
    incr pads $count
  }
}
puts "Clock: $pads delay buffers ahead of $padded leaves"

# TAP DELAYS
# Delay buffers ahead of each tap bring the mean arrival of its registers to no earlier than the tile
# registers' at FF. Ports count from the top's mean, and the tiles' input pins lost up to 22 ps of hold
# at FF with the top 10 to 29 ps early there. Delay buffers scale between corners more than the
# trunk's wires do, so SS then lands later than the tiles, which the setup of paths into the tiles
# can take. One buffer moves FF by about 15 ps, so the chain goes one buffer past the point where FF
# is no longer early, and its buffers are then swapped for faster ones (TAP_TRIM_BUFFERS, fastest
# first) as long as FF stays no earlier than the tiles.
# Taps on one feed load each other and legalization moves the new buffers, so a second pass repeats
# the balance after detailed placement.
set ::trim_masters [lmap name $::env(TAP_TRIM_BUFFERS) {[ord::get_db] findMaster $name}]
proc balance_tap {tap inst registers target} {
  set step $::env(TAP_DELAY_STEP)
  set input [$inst findITerm A]
  set inserted 0
  lassign [tap_error $registers $target] slow fast

  # A tap that is early again first gets its swapped buffers back.
  if {$fast < 0} {
    foreach delay [delay_chain $inst] { $delay swapMaster $::delay_master }
    sta::worst_slack_cmd max
    lassign [tap_error $registers $target] slow fast
  }

  # Most of the chain goes in at once, sized at SS, and the last buffers one at a time.
  set count [expr {int(-$slow / $step) - 1}]
  if {$count > 0 && $fast < 0} {
    insert_delays $input $count clkdelay_$tap
    set inserted $count
    update_timing
    lassign [tap_error $registers $target] slow fast
  }
  while {$fast < 0} {
    if {$inserted >= 20} { error "Clock: 20 delay buffers do not bring tap $tap to its target" }
    insert_delays $input 1 clkdelay_$tap
    incr inserted
    update_timing
    lassign [tap_error $registers $target] slow fast
  }

  # A swap leaves the nets as they are, so the estimate stands and only the arrivals are updated.
  set swapped 0
  foreach delay [delay_chain $inst] {
    set master [$delay getMaster]
    foreach faster $::trim_masters {
      if {$faster eq $master} break
      $delay swapMaster $faster
      sta::worst_slack_cmd max
      lassign [tap_error $registers $target] trial_slow trial_fast
      if {$trial_fast >= 0} {
        lassign [list $trial_slow $trial_fast] slow fast
        incr swapped
        break
      }
      $delay swapMaster $master
    }
  }
  sta::worst_slack_cmd max
  return [list $inserted $swapped $slow $fast]
}

foreach pass {1 2} {
  update_timing
  lassign [tap_targets] targets tile_pins
  set registers_of [tap_registers]
  dict for {tap inst} [taps] {
    if {![dict exists $registers_of $tap]} continue
    set target [dict get $targets $tap]
    lassign [balance_tap $tap $inst [dict get $registers_of $tap] $target] inserted swapped slow fast
    puts [format "Clock: pass %d, tap %s, %d delay buffers (%d new, %d swapped), %+.1f ps at SS and %+.1f ps at FF from the tiles' %.1f and %.1f ps%s" \
      $pass $tap [llength [delay_chain $inst]] $inserted $swapped $slow $fast [dict get $target slow] [dict get $target fast] \
      [expr {$slow > $::env(TAP_LATE) ? ", over TAP_LATE at SS" : ""}]]
  }
  detailed_placement
}
foreach corner {slow fast} {
  set pins [dict values [dict get $tile_pins $corner]]
  puts [format "Clock: tile pins at %.1f to %.1f ps (%s)" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $corner]
}
source [file join [file dirname [info script]] clock_report.tcl]
