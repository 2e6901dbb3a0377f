read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set check_title "Floorplan check"
source [file join [file dirname [info script]] check_common.tcl]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc near {a b {tolerance 0.3}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# SETTINGS
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $file
proc planned {name} {
  global settings
  if {![dict exists $settings $name]} { return "" }
  return [dict get $settings $name]
}

set design [$block getName]
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

# ROUTING LAYERS
set top_layer [dict get {sdm_tile M5 sdm_engine M7} $design]
if {[planned MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is '[planned MAX_ROUTING_LAYER]', the $design routes up to $top_layer"
}
set routing [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$routing eq "NULL" || [$routing getName] ne $top_layer} {
  fail "the database routes up to layer [$block getMaxRoutingLayer], the $design up to $top_layer"
}

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%%, core %.2f x %.2f um" $utilization [um [$core dx]] [um [$core dy]]]

# MACROS BY MASTER
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
proc by_name {insts} {
  set named {}
  foreach inst $insts { lappend named [list [$inst getName] $inst] }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

proc box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Each macro keeps rows, and so legal cells, this far away.
set halo_x [expr {[planned MACRO_ROWS_HALO_X] eq "" ? 2.0 : [planned MACRO_ROWS_HALO_X]}]
set halo_y [expr {[planned MACRO_ROWS_HALO_Y] eq "" ? 2.0 : [planned MACRO_ROWS_HALO_Y]}]

proc check_keepouts {} {
  global halo_x halo_y
  set block [ord::get_db_block]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box $inst] left bottom right top
    lappend keepouts [list [$inst getName] [expr {$left - $halo_x + 0.01}] [expr {$bottom - $halo_y + 0.01}] \
      [expr {$right + $halo_x - 0.01}] [expr {$top + $halo_y - 0.01}]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
      lassign $keepout name left bottom right top
      if {[um [$box xMax]] > $left && [um [$box xMin]] < $right && [um [$box yMax]] > $bottom && [um [$box yMin]] < $top} {
        fail "row [$row getName] enters the keep-out of $name"
      }
    }
  }
}

proc check_pin_side {pattern side} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set found [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                       [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
      if {$found ne $side} { fail "pin [$bterm getName] is on the $found edge, not the $side" }
      incr count
    }
  }
  if {!$count} { fail "no placed pin matches $pattern" }
}

# SCAN CHAINS
# Follow each chain from scan_in through SI and QN, across buffers and inverters, to scan_out.
proc next_scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_scan_inputs [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} { return 1 }
    }
  }
  return 0
}

# Later stages buffer scan_en, so the nets behind its buffers count as scan_en too.
proc buffered_nets {net} {
  set found [dict create [$net getName] 1]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $found [$next getName]]} continue
        dict set found [$next getName] 1
        lappend pending $next
      }
    }
  }
  return $found
}

proc check_chains {first count} {
  set block [ord::get_db_block]
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
  }
  set scan_enable [buffered_nets [[$block findBTerm scan_en] getNet]]
  set seen {}
  set lengths {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      if {[reaches_port $net "scan_out\[$chain\]"]} break
      set next [next_scan_inputs $net]
      if {[llength $next] != 1} {
        fail "chain $chain breaks after $length flops at net [$net getName] ([llength $next] scan inputs)"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $seen [$inst getName]]} {
        fail "chain $chain meets [$inst getName] a second time"
        break
      }
      dict set seen [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain ends at [$inst getName], whose QN is open"
        break
      }
    }
    lappend lengths $length
  }
  puts "scan chains $first to [expr {$first + $count - 1}]: lengths $lengths of $total scan flops"
  if {[tcl::mathop::+ {*}$lengths] != $total} {
    fail "the chains hold [tcl::mathop::+ {*}$lengths] of $total scan flops"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths differ by more than one"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[regexp {^(SDFH|ICG)} [$master getName]]} {
      set enable [$inst findITerm SE]
      if {[$enable getNet] eq "NULL" || ![dict exists $scan_enable [[$enable getNet] getName]]} {
        fail "[$inst getName] SE is not on scan_en"
      }
    } else {
      fail "[$inst getName] ([$master getName]) is not a scan flop"
    }
  }
}

if {$design eq "sdm_tile"} {
  # TILE OUTLINE
  if {abs($utilization - 53.0) > 3.0} { fail [format "utilization %.1f%% is outside 53 +- 3" $utilization] }
  if {[planned OUTLINE_UTILIZATION] != 53} { fail "OUTLINE_UTILIZATION is '[planned OUTLINE_UTILIZATION]', not 53" }
  set aspect [expr {double([$core dy]) / [$core dx]}]
  if {abs($aspect - 1.6) > 0.05} { fail [format "core aspect %.2f is not 1.6" $aspect] }
  set core_left [um [$core xMin]]
  set core_bottom [um [$core yMin]]
  set core_right [um [$core xMax]]
  set core_top [um [$core yMax]]

  # REORDER BANKS
  lassign [by_name [dict get $macros fakeram_256x128]] bank_0 bank_1
  lassign [box $bank_0] left_0 bottom_0 right_0 top_0
  lassign [box $bank_1] left_1 bottom_1 right_1 top_1
  foreach bank [list $bank_0 $bank_1] right [list $right_0 $right_1] {
    if {[$bank getOrient] ne "R0"} { fail "[$bank getName] is [$bank getOrient], not R0" }
    if {![near $right $core_right]} { fail "[$bank getName] is not flush with the east edge" }
  }
  if {![near $top_0 $core_top]} { fail "[$bank_0 getName] is not flush with the north edge" }
  if {![near $bottom_1 $core_bottom]} { fail "[$bank_1 getName] is not flush with the south edge" }

  # CONTEXT TABLE
  set context [lindex [dict get $macros fakeram7_64x256] 0]
  lassign [box $context] left bottom right top
  if {[$context getOrient] ne "R0"} { fail "[$context getName] is [$context getOrient], not R0" }
  if {![near $bottom $core_bottom]} { fail "[$context getName] is not on the south edge" }
  if {![near [expr {$left_1 - $right}] 12.0]} {
    fail [format "the channel between the context table and bank 1 is %.2f um, not 12" [expr {$left_1 - $right}]]
  }
  set channel_found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[near [um [$box xMin]] $right] && [near [um [$box xMax]] $left_1]} { set channel_found 1 }
  }
  if {!$channel_found} { fail "no placement blockage covers the channel beside bank 1" }

  # PREFETCH BUFFERS
  lassign [by_name [dict get $macros fakeram7_128x64]] prefetch_0 prefetch_1
  lassign [box $prefetch_0] left_0 bottom_0 right_0 top_0
  lassign [box $prefetch_1] left_1 bottom_1 right_1 top_1
  foreach buffer [list $prefetch_0 $prefetch_1] left [list $left_0 $left_1] {
    if {[$buffer getOrient] ne "MY"} { fail "[$buffer getName] is [$buffer getOrient], not MY" }
    if {![near $left $core_left]} { fail "[$buffer getName] is not on the west edge" }
  }
  set gap [expr {$bottom_0 - $top_1}]
  if {$gap < 0.5 || $gap > 2.0} { fail "the prefetch buffers are not stacked 0.5 to 2 um apart ([format %.2f $gap] um)" }
  if {![near [expr {($bottom_1 + $top_0) / 2}] [expr {($core_bottom + $core_top) / 2}] 3.0]} {
    fail "the prefetch buffers are not at the middle of the west edge"
  }

  check_keepouts

  # TILE PINS
  foreach pattern {host_* clk} { check_pin_side $pattern north }
  check_pin_side noc_* south
  foreach pattern {tcmd_* fetch_* tcpl_* scan_* rst_n} { check_pin_side $pattern west }
  set clock [lindex [[$block findBTerm clk] getBPins] 0]
  set middle [expr {([[$clock getBBox] xMin] + [[$clock getBBox] xMax]) / 2.0}]
  if {![near [um $middle] [um [expr {([$die xMin] + [$die xMax]) / 2}]] 0.5]} { fail "clk is not at the middle of the north edge" }

  check_chains 0 4
  if {[planned SCAN_CHAINS] != 4} { fail "SCAN_CHAINS is '[planned SCAN_CHAINS]', not 4" }
}

if {$design eq "sdm_engine"} {
  # STRIP
  # Tiles 0 to 3 west of the shared column and mirrored, 4 to 7 east of it, channels of at most 12 um,
  # and about 12 um to the north and south edges.
  set tiles {}
  foreach inst [dict get $macros sdm_tile] {
    regexp {u_tile_([0-9]+)$} [$inst getName] -> index
    dict set tiles $index $inst
  }
  if {[dict size $tiles] != 8} { fail "[dict size $tiles] tiles placed, not 8" }
  set die_bottom [um [$die yMin]]
  set die_top [um [$die yMax]]
  for {set index 0} {$index < 8} {incr index} {
    set inst [dict get $tiles $index]
    set expected [expr {$index < 4 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} { fail "u_tile_$index is [$inst getOrient], not $expected" }
    lassign [box $inst] left bottom right top
    dict set boxes $index [list $left $bottom $right $top]
    if {abs($bottom - $die_bottom - 12.0) > 1.0 || abs($die_top - $top - 12.0) > 1.0} {
      fail [format "u_tile_$index leaves %.2f um to the south edge and %.2f um to the north edge, not 12" \
        [expr {$bottom - $die_bottom}] [expr {$die_top - $top}]]
    }
    if {$index > 0 && $index != 4} {
      set gap [expr {$left - [lindex [dict get $boxes [expr {$index - 1}]] 2]}]
      if {$gap < 0 || $gap > 12.3} { fail [format "the channel west of u_tile_$index is %.2f um" $gap] }
    }
  }
  set shared_left [expr {[lindex [dict get $boxes 3] 2] + 12.0}]
  set shared_right [expr {[lindex [dict get $boxes 4] 0] - 12.0}]
  if {abs($shared_right - $shared_left - 40.0) > 2.0} {
    fail [format "the shared column is %.2f um wide, not about 40" [expr {$shared_right - $shared_left}]]
  }

  # STATIONS
  # Every station register stands within 20 um of its tile's control edge. Repeaters on the long
  # wires to the shared logic carry the station's name too, and may stand anywhere.
  for {set index 0} {$index < 8} {incr index} {
    lassign [dict get $boxes $index] left bottom right top
    set control [expr {$index < 4 ? $right : $left}]
    set count 0
    foreach inst [$block getInsts] {
      if {![string match "u_station_$index/*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      incr count
      lassign [box $inst] cell_left cell_bottom cell_right cell_top
      set distance [expr {abs(($cell_left + $cell_right) / 2.0 - $control)}]
      if {$distance > 20.0} {
        fail [format "[$inst getName] stands %.1f um from the control edge of u_tile_$index" $distance]
        break
      }
    }
    if {!$count} { fail "no register of u_station_$index is placed" }
  }

  # ENGINE PINS
  proc check_pin_span {pattern side left right} {
    check_pin_side $pattern $side
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$middle < $left || $middle > $right} {
        fail [format "pin [$bterm getName] at %.2f um lies outside %.2f to %.2f um" $middle $left $right]
      }
    }
  }
  for {set index 0} {$index < 8} {incr index} {
    lassign [dict get $boxes $index] left bottom right top
    check_pin_span host${index}_* north $left $right
    check_pin_span noc${index}_* south $left $right
  }
  foreach pattern {cmd_* desc_* cpl_* rst_n clk} {
    check_pin_span $pattern north [expr {$shared_left - 12.0}] [expr {$shared_right + 12.0}]
  }
  check_pin_side scan_* south

  check_chains 32 2
  if {[planned SCAN_CHAINS] != 2} { fail "SCAN_CHAINS is '[planned SCAN_CHAINS]', not 2" }
}

if {$failures} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: pass"
