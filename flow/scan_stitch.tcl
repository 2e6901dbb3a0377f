set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)

# Rows of about this width are walked in alternate directions inside each chain's band.
set row_width 5.0

# FLOPS
# Bands run across the longer side of the die: rows of the tile, columns of the engine strip.
set die [$block getDieArea]
set across [expr {[$die dx] > [$die dy] ? 1 : 2}]
set along [expr {3 - $across}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index $across $flops]
set count [llength $flops]

# A synchronizer's first stage may feed its second stage and nothing else, so the second stage
# follows it in the chain and never ends a chain.
set second_stages {}
if {[info exists ::env(SCAN_SYNCHRONIZERS)]} {
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {![string match $::env(SCAN_SYNCHRONIZERS) [$inst getName]]} continue
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        dict set second_stages [$inst getName] [$iterm getInst]
      }
    }
  }
}
set followers [dict values $second_stages]

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "Scan: port $name is missing" }
  return $bterm
}

# CHAINS
# Chain k takes the k-th band of flops, so that all are equally long. Each band is walked as a
# meander that starts and ends on the same side.
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_port + $chain}]
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set low_edge [lindex $band 0 $across]
  set high_edge [lindex $band end $across]
  set rows [expr {max(2, 2 * round(($high_edge - $low_edge) / double($dbu) / $row_width / 2))}]

  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set low [expr {$low_edge + ($high_edge - $low_edge + 1) * $row / $rows}]
    set high [expr {$low_edge + ($high_edge - $low_edge + 1) * ($row + 1) / $rows}]
    set members {}
    foreach flop $band {
      set position [lindex $flop $across]
      if {$position >= $low && $position < $high && [lindex $flop 0] ni $followers} { lappend members $flop }
    }
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index $along $members] {
      set inst [lindex $flop 0]
      lappend order $inst
      if {[dict exists $second_stages [$inst getName]]} { lappend order [dict get $second_stages [$inst getName]] }
    }
  }

  # scan_in to the first flop
  set scan_in [scan_port "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      set output [$previous findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$previous getName]_scan"]
        $output connect $net
      }
    }
    [$inst findITerm SI] connect $net
    set previous $inst
  }

  # last flop to scan_out, in place of the tie in the RTL
  set scan_out [scan_port "scan_out\[$port\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        set loads 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} { incr loads }
        }
        if {!$loads} { odb::dbInst_destroy $tie }
      }
    }
    odb::dbNet_destroy $tied
  }
  set output [$previous findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$previous getName]_scan"]
  }
  $scan_out connect [$output getNet]
  puts "Scan: chain $port holds [llength $order] flops"
}

# SUPPLIES
# Port buffers added since the grid was built have open supply pins until this runs.
global_connect
