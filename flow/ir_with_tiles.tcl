set failures 0
set supply 0.7
set out $::env(IR_OUT)
file mkdir $out

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc stop {message} {
  puts "FAIL $message"
  puts "IR with tiles: FAIL"
  exit 1
}

# INPUTS
foreach name {IR_ODB IR_POWER IR_BUMPS IR_LIMITS IR_UNITS_LIB IR_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
  if {![file readable $::env($name)]} { stop "$name: $::env($name) is missing" }
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} [read_file $::env(IR_LIMITS)] -> limit]} {
  stop "no ir_drop_pct in $::env(IR_LIMITS)"
}

# A tile power given on the command line replaces the figure of the tile's own run.
if {[info exists ::env(IR_TILE_POWER_MW)] && $::env(IR_TILE_POWER_MW) ne ""} {
  set tile_mw $::env(IR_TILE_POWER_MW)
  set tile_source "setting IR_TILE_POWER_MW"
} else {
  if {![info exists ::env(IR_TILE_REPORT)] || ![file readable $::env(IR_TILE_REPORT)]} {
    stop "the tile report [expr {[info exists ::env(IR_TILE_REPORT)] ? $::env(IR_TILE_REPORT) : {}}] is missing"
  }
  if {![regexp {"power_mw":\s*([-0-9.eE+]+)} [read_file $::env(IR_TILE_REPORT)] -> tile_mw]} {
    stop "$::env(IR_TILE_REPORT) has no power_mw figure"
  }
  set tile_source $::env(IR_TILE_REPORT)
}
if {![string is double -strict $tile_mw]} { stop "tile power '$tile_mw' is not a number" }
set tile_w [expr {$tile_mw / 1000.0}]

# DATABASE AND RESISTANCE
# The Liberty file only sets the units of the platform's RC values. Every instance gets its power
# below, because the tool would otherwise take a Liberty estimate for the cells that file holds.
read_db $::env(IR_ODB)
read_liberty $::env(IR_UNITS_LIB)
source $::env(IR_PARASITICS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INSTANCE POWER
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdm_tile"} { lappend tiles [$inst getName] }
}
if {![llength $tiles]} { stop "[$block getName] holds no sdm_tile instance" }

set top_w 0.0
set top_count 0
set channel [open $::env(IR_POWER)]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  stop "$::env(IR_POWER) does not begin with the columns instance ... total_w"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set power [lindex $fields end]
  if {$name in $tiles} continue
  # The power file gives names as the timer prints them, and the database keeps bus brackets escaped.
  if {[$block findInst $name] eq "NULL"} {
    set name [string map {\[ \\\[ \] \\\]} $name]
    if {[$block findInst $name] eq "NULL"} {
      close $channel
      stop "[lindex $fields 0] of $::env(IR_POWER) is not in $::env(IR_ODB)"
    }
  }
  set_pdnsim_inst_power -inst $name -power $power
  set top_w [expr {$top_w + $power}]
  incr top_count
}
close $channel
set missing [expr {[llength [$block getInsts]] - [llength $tiles] - $top_count}]
if {$missing} { fail "$missing instances of [$block getName] have no row in $::env(IR_POWER)" }

foreach tile $tiles {
  if {$tile_w > 0.0} {
    set_pdnsim_inst_power -inst $tile -power $tile_w
  } else {
    fail "$tile has no power ($tile_mw mW)"
    set_pdnsim_inst_power -inst $tile -power 0.0
  }
}

set tiles_w [expr {[llength $tiles] * max($tile_w, 0.0)}]
set total_w [expr {$top_w + $tiles_w}]
puts [format "top instances  %6d  %8.2f mW (%s)" $top_count [expr {$top_w * 1000}] $::env(IR_POWER)]
puts [format "tiles          %6d  %8.2f mW, %.2f mW each (%s)" [llength $tiles] [expr {$tiles_w * 1000}] $tile_mw $tile_source]
puts [format "total                  %8.2f mW" [expr {$total_w * 1000}]]
if {$total_w > 0.0} {
  puts [format "share of the current drawn by the tiles %.1f%%" [expr {100.0 * $tiles_w / $total_w}]]
}

# BUMPS
# The tool feeds a net through its pins, one source node a pin box, and snaps the points of a
# source file to a few existing grid nodes. So the M9 pins, which cover whole straps, are removed
# in memory, and every bump point becomes a pin box as wide as its strap. The database is not written.
set bumps [read_file $::env(IR_BUMPS)]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set fed {}
foreach net {VDD VSS} {
  if {![regexp -line "^\\s*sources\\.$net\\s*=\\s*(\\\[.*\\\])\\s*\$" $bumps -> list]} {
    fail "$::env(IR_BUMPS) lists no sources for $net"
    continue
  }
  set supply_net [$block findNet $net]
  set straps {}
  foreach swire [$supply_net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} { lappend straps $sbox }
    }
  }
  set port [lindex [$supply_net getBTerms] 0]
  if {$port eq ""} {
    fail "$net has no supply port"
    continue
  }
  foreach bterm [$supply_net getBTerms] {
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  }

  # A point must lie on an M9 strap of its own rail, or its pin would stand on nothing.
  set layer [[ord::get_db_tech] findLayer M9]
  set count 0
  foreach {match layer_name x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $list] {
    if {$layer_name ne "M9"} { fail "$net source at ($x, $y) is on $layer_name, not on the M9 straps" }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set strap ""
    foreach sbox $straps {
      if {$px >= [$sbox xMin] && $px <= [$sbox xMax] && $py >= [$sbox yMin] && $py <= [$sbox yMax]} {
        set strap $sbox
        break
      }
    }
    if {$strap eq ""} {
      fail "$net source at ($x, $y) is on no M9 strap of $net"
      continue
    }
    set half [expr {([$strap xMax] - [$strap xMin]) / 2}]
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer [$strap xMin] [expr {max($py - $half, [$strap yMin])}] \
      [$strap xMax] [expr {min($py + $half, [$strap yMax])}]
    $pin setPlacementStatus FIRM
    incr count
  }
  if {!$count} {
    fail "$::env(IR_BUMPS) gives $net no point on its straps"
    continue
  }
  lappend fed $net
  puts "$net fed at $count points on M9"
}

# ANALYSIS
foreach net $fed {
  utl::teeStringBegin
  set status [catch {
    analyze_power_grid -net $net -voltage_file [file join $out $net.voltage.csv] -error_file [file join $out $net.error.rpt]
  } message]
  set report [utl::teeStringEnd]
  if {$status} {
    fail "analyze_power_grid on $net: $message"
    continue
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $report -> analysed_w] \
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop_v] \
      || ![regexp {Percentage drop\s*:\s*(\S+) %} $report -> drop_pct]} {
    fail "no drop figures in the report on $net"
    continue
  }
  if {abs($analysed_w - $total_w) > 0.01 * $total_w} {
    fail [format "the tool analysed %.2f mW on %s, not %.2f mW" [expr {$analysed_w * 1000}] $net [expr {$total_w * 1000}]]
  }
  set verdict [expr {$drop_pct <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%)  %s" $net [expr {$drop_v * 1000}] $drop_pct $supply $limit $verdict]
  if {$verdict eq "FAIL"} { fail [format "%s drop %.2f%% exceeds %.1f%%" $net $drop_pct $limit] }
}

if {$failures} {
  puts "IR with tiles: FAIL"
  exit 1
}
puts "IR with tiles: PASS"
