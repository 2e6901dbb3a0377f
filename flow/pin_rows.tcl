proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return [lsort -unique -dictionary $names]
}

# Place one pin on a die edge, on the routing track of the layer nearest to the given distance along the edge.
proc place_on_edge {name layer edge along} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set along [expr {(round(($along * $dbu - $origin) / $step) * $step + $origin) / double($dbu)}]
  switch $edge {
    north { set location [list $along $die_top] }
    south { set location [list $along 0] }
    west  { set location [list 0 $along] }
    east  { set location [list $die_right $along] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Spread names evenly from start to end along one edge.
proc place_row {names layer edge start end} {
  set pitch [expr {($end - $start) / [llength $names]}]
  set track [[[ord::get_db] getTech] findLayer $layer]
  if {$pitch * [[ord::get_db_block] getDbUnitsPerMicron] < 2 * [$track getPitch]} {
    error "[llength $names] pins do not fit on $layer between $start and $end um"
  }
  set index 0
  foreach name $names {
    place_on_edge $name $layer $edge [expr {$start + ($index + 0.5) * $pitch}]
    incr index
  }
}
