# INPUT
if {![info exists ::env(HOLD_ODB)] || ![file isfile $::env(HOLD_ODB)]} {
  puts "Hold: no database at '[expr {[info exists ::env(HOLD_ODB)] ? $::env(HOLD_ODB) : ""}]'"
  exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "Hold: $::env(HOLD_ODB) holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Tracing stops after this many cells in a cone, and the cone then counts as wide.
set cone_limit 400

# With HOLD_TOP_LINKS set (the engine), a register-to-register path between two top-level blocks
# (stations, arbiter, decoder, merger) counts as a top link of its own.
set top_links [expr {[info exists ::env(HOLD_TOP_LINKS)] && $::env(HOLD_TOP_LINKS)}]

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] ne $direction} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend found $iterm
  }
  return $found
}

# Flops, latches and clock gates are sequential in the database, and SRAMs are blocks.
proc is_register {master} {
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK GATES
# The gate behind which a register's clock pin hangs, or "" for the free tree.
set gate_of_net {}
proc clock_gate {inst} {
  global gate_of_net
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  set net [$iterm getNet]
  set start [$net getName]
  if {[dict exists $gate_of_net $start]} { return [dict get $gate_of_net $start] }
  set gate ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set gate [$source getName]
      break
    }
    set inputs [signal_iterms $source INPUT]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  dict set gate_of_net $start $gate
  return $gate
}

# CONES
# Endpoints: every register, gate or macro input pin and every output port that the buffer's
# output reaches through logic. Startpoints: every register or macro output and input port that
# reaches the buffer's input.
proc endpoints {iterm} {
  global cone_limit
  set found {}
  set queue [list [$iterm getNet]]
  set seen {}
  set cells 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT"} continue
      set inst [$load getInst]
      if {[is_register [$inst getMaster]]} {
        lappend found [list pin $load]
        continue
      }
      if {[incr cells] > $cone_limit} { return [list wide $found] }
      foreach output [signal_iterms $inst OUTPUT] { lappend queue [$output getNet] }
    }
  }
  return [list complete $found]
}

proc startpoints {iterm} {
  global cone_limit
  set found {}
  set queue [list [$iterm getNet]]
  set seen {}
  set cells 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[is_register [$inst getMaster]]} {
        lappend found [list pin $driver]
        continue
      }
      if {[incr cells] > $cone_limit} { return [list wide $found] }
      foreach input [signal_iterms $inst INPUT] { lappend queue [$input getNet] }
    }
  }
  return [list complete $found]
}

# UTILIZATION
# Every instance but fill and antenna cells, over the core, as the floorplan check sums it.
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
  } else {
    set cells [expr {$cells + $size}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [format "utilization %.1f%%: cells %.0f um2, macros %.0f um2, core %.0f um2" \
  [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area]

# HOLD BUFFERS
# The resizer names each hold buffer holdN, behind the path of the module that it is placed in,
# and marks it as a timing cell.
set buffers {}
set misnamed 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
  if {[$inst getSourceType] ne "TIMING"} {
    incr misnamed
    continue
  }
  lappend buffers $inst
}
if {$misnamed} { puts "Hold: $misnamed cells named holdN are not timing cells and are left out" }
if {![llength $buffers]} {
  puts "Hold: no hold buffer in $::env(HOLD_ODB), $utilization"
  exit 1
}

# Buffers of an earlier stage, by name, from the list that a run on its database wrote.
set earlier {}
if {[info exists ::env(HOLD_SINCE)] && $::env(HOLD_SINCE) ne ""} {
  if {![file isfile $::env(HOLD_SINCE)]} {
    puts "Hold: no buffer list at $::env(HOLD_SINCE)"
    exit 1
  }
  set file [open $::env(HOLD_SINCE)]
  foreach line [split [read $file] \n] {
    set name [lindex [split $line \t] 0]
    if {$name ne ""} { dict set earlier $name 1 }
  }
  close $file
  if {![dict size $earlier]} {
    puts "Hold: the buffer list $::env(HOLD_SINCE) is empty"
    exit 1
  }
}

# CLASSES
# A buffer takes the first class whose rule its cones meet:
#   scan      more than half of the pins that it reaches are scan inputs (SI)
#   port      a port other than clk starts or ends a path through it
#   macro     an SRAM pin (a tile pin in the engine) starts or ends a path through it
#   link      with HOLD_TOP_LINKS, a launch and a capture register lie in different top-level blocks
#   gate      its launch and capture registers hang behind different clock gates, the free tree
#             counting as one, or it reaches a clock gate's enable
#   register  launch and capture registers all behind one gate or all on the free tree
#   other     no register on one side, within the cone limit
set classes {scan port macro link gate register other}
set titles {
  scan     "scan links (into SI)"
  port     "ports"
  macro    "macro pins"
  link     "top links"
  gate     "clock-gate leaves"
  register "register to register"
  other    "other"
}
foreach class $classes {
  dict set count $class 0
  dict set fresh $class 0
  dict set area $class 0.0
}
set details {}
set listing {}
set wide 0

proc top_block {inst} {
  set parts [split [$inst getName] /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : ""}]
}

proc bus {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

foreach inst $buffers {
  set input [lindex [signal_iterms $inst INPUT] 0]
  set output [lindex [signal_iterms $inst OUTPUT] 0]
  lassign [endpoints $output] end_state ends
  lassign [startpoints $input] start_state starts
  set cones [expr {$end_state eq "wide" || $start_state eq "wide" ? "wide" : "complete"}]
  if {$cones eq "wide"} { incr wide }

  set scan_ends 0
  set gate_ends 0
  set macro_ends {}
  set end_registers {}
  set end_ports {}
  foreach end $ends {
    lassign $end kind object
    if {$kind eq "port"} {
      lappend end_ports $object
      continue
    }
    set master [[$object getInst] getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
      lappend macro_ends "[$master getName] [bus $pin] in"
    } elseif {[string match ICG* [$master getName]]} {
      incr gate_ends
    } elseif {$pin eq "SI"} {
      incr scan_ends
      lappend end_registers [$object getInst]
    } else {
      lappend end_registers [$object getInst]
    }
  }
  set start_ports {}
  set macro_starts {}
  set start_registers {}
  foreach start $starts {
    lassign $start kind object
    if {$kind eq "port"} {
      if {$object ne "clk"} { lappend start_ports $object }
      continue
    }
    set master [[$object getInst] getMaster]
    if {[$master isBlock]} {
      lappend macro_starts "[$master getName] [bus [[$object getMTerm] getName]] out"
    } else {
      lappend start_registers [$object getInst]
    }
  }

  set reasons {}
  if {[llength $ends] && 2 * $scan_ends > [llength $ends]} {
    set class scan
    set launch [lindex $start_registers 0]
    set leaves same
    foreach capture $end_registers {
      if {$launch eq "" || [clock_net $launch] ne [clock_net $capture]} { set leaves different }
    }
    if {$launch eq ""} {
      lappend reasons "scan: from a scan input port"
    } elseif {$leaves eq "same"} {
      lappend reasons "scan: launch and capture on one leaf net"
    } elseif {[lsort -unique [lmap register [concat $launch $end_registers] {clock_gate $register}]] eq [list [clock_gate $launch]]} {
      lappend reasons "scan: different leaf nets, one gate or both on the free tree"
    } else {
      lappend reasons "scan: across clock gates"
    }
  } elseif {[llength $start_ports] || [llength $end_ports]} {
    set class port
    foreach port [lsort -unique [lmap port $start_ports {bus $port}]] { lappend reasons "port: $port in" }
    foreach port [lsort -unique [lmap port $end_ports {bus $port}]] { lappend reasons "port: $port out" }
  } elseif {[llength $macro_ends] || [llength $macro_starts]} {
    set class macro
    foreach pin [lsort -unique [concat $macro_ends $macro_starts]] { lappend reasons "macro: $pin" }
  } else {
    set start_gates [lsort -unique [lmap register $start_registers {clock_gate $register}]]
    set end_gates [lsort -unique [lmap register $end_registers {clock_gate $register}]]
    set all_gates [lsort -unique [concat $start_gates $end_gates]]
    set distance 0
    set far_blocks 0
    foreach launch $start_registers {
      lassign [centre $launch] x0 y0
      foreach capture $end_registers {
        lassign [centre $capture] x1 y1
        set distance [expr {max($distance, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
        if {[top_block $launch] ne [top_block $capture]} { set far_blocks 1 }
      }
    }
    if {$top_links && $far_blocks} {
      set class link
      set bin [expr {$distance < 50 ? "under 50 um" : $distance < 200 ? "50 to 200 um" : "over 200 um"}]
      lappend reasons "link: farthest pair $bin"
    } elseif {2 * $gate_ends > [llength $ends]} {
      set class gate
      lappend reasons "gate: into a gate enable"
    } elseif {[llength $all_gates] > 1} {
      set class gate
      if {"" in $all_gates} {
        lappend reasons "gate: between the free tree and a gated branch"
      } else {
        lappend reasons "gate: between two gated branches"
      }
    } elseif {$gate_ends} {
      set class gate
      lappend reasons "gate: into a gate enable"
    } elseif {[llength $start_registers] && [llength $end_registers]} {
      set class register
      lappend reasons [expr {$all_gates eq [list ""] ? "register: both on the free tree" : "register: behind one gate"}]
    } else {
      set class other
      lappend reasons "other: [expr {[llength $start_registers] ? "no capture register" : "no launch register"}]"
    }
  }

  dict incr count $class
  set name [$inst getName]
  if {[dict size $earlier] && ![dict exists $earlier $name]} { dict incr fresh $class }
  foreach reason $reasons { dict incr details $reason }
  lappend listing [list $name $class [lindex $reasons 0] $cones]
  set master [$inst getMaster]
  dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# REPORT
set total [llength $buffers]
set lines {}
lappend lines "Hold buffers of [file tail $::env(HOLD_ODB)] ([$block getName])"
set since [dict size $earlier]
set heading [format "%-26s %7s %7s %10s" class buffers share "area um2"]
if {$since} { append heading [format " %7s" new] }
lappend lines $heading
set total_area 0.0
set total_fresh 0
foreach class $classes {
  if {$class eq "link" && !$top_links} continue
  set number [dict get $count $class]
  set line [format "%-26s %7d %6.1f%% %10.2f" [dict get $titles $class] $number [expr {100.0 * $number / $total}] \
    [dict get $area $class]]
  if {$since} { append line [format " %7d" [dict get $fresh $class]] }
  lappend lines $line
  set total_area [expr {$total_area + [dict get $area $class]}]
  incr total_fresh [dict get $fresh $class]
}
set line [format "%-26s %7d %6.1f%% %10.2f" total $total 100.0 $total_area]
if {$since} {
  append line [format " %7d" $total_fresh]
  lappend lines $line
  lappend lines "earlier buffers $since, of which [expr {$since - ($total - $total_fresh)}] are gone"
} else {
  lappend lines $line
}
lappend lines "cones cut at $cone_limit cells: $wide"
lappend lines [format "%s, hold buffers %.1f%% of the core" $utilization [expr {100.0 * $total_area / $core_area}]]
lappend lines ""
foreach detail [lsort [dict keys $details]] {
  lappend lines [format "  %-60s %6d" $detail [dict get $details $detail]]
}
set text [join $lines \n]
puts $text
if {[info exists ::env(HOLD_REPORT)] && $::env(HOLD_REPORT) ne ""} {
  set file [open $::env(HOLD_REPORT) w]
  puts $file $text
  close $file
}
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
  set file [open $::env(HOLD_LIST) w]
  foreach entry $listing { puts $file [join $entry \t] }
  close $file
}

# An unclassified majority means that the rules no longer fit the netlist.
if {2 * [dict get $count other] > $total} {
  puts "Hold: [dict get $count other] of $total hold buffers fit no class"
  exit 1
}
