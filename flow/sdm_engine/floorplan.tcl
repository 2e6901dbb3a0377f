set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set edge $::env(STRIP_EDGE)
set channel $::env(STRIP_CHANNEL)
set shared $::env(STRIP_SHARED)
set margin $::env(STRIP_MARGIN)

# TILES
# Tiles 0 to 3 are mirrored so that every control edge faces the shared logic in the middle.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdm_tile" && [regexp {u_tile_([0-9]+)$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}

# Each origin is asked for on the site grid at or west of its limit. place_macro then puts the pins on
# their routing tracks, which can move the tile east again, so the placed edge is read back, and the
# tile goes one site further west while its channel is still too wide.
set row [lindex [$block getRows] 0]
set row_left [expr {double([lindex [$row getOrigin] 0]) / $dbu}]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]

# The first tile stands at the west edge. Each later one stands a channel east of its neighbour, and
# tile 4 two channels and the shared column east of tile 3.
set limit $edge
for {set index 0} {$index < 8} {incr index} {
  if {$index == 4} {
    set shared_left [expr {$east_edge + $channel}]
    set shared_right [expr {$shared_left + $shared}]
    set limit [expr {$shared_right + $channel}]
  } elseif {$index > 0} {
    set limit [expr {$east_edge + $channel}]
  }
  set inst [dict get $tiles $index]
  set x [expr {$row_left + floor(($limit - $row_left) / $site_width + 1e-6) * $site_width}]
  for {set step 0} {$step < 20} {incr step} {
    place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation [expr {$index < 4 ? "MY" : "R0"}]
    set placed_left [expr {double([[$inst getBBox] xMin]) / $dbu}]
    if {$index == 0 || $placed_left <= $limit + 1e-6} break
    $inst setPlacementStatus UNPLACED
    set x [expr {$x - $site_width}]
  }
  if {$index > 0 && $placed_left > $limit + 1e-6} {
    error [format "u_tile_%d stands at %.3f um, east of %.3f um" $index $placed_left $limit]
  }
  $inst setPlacementStatus FIRM
  set east_edge [expr {double([[$inst getBBox] xMax]) / $dbu}]
}

set boxes {}
dict for {index inst} $tiles {
  set box [$inst getBBox]
  dict set boxes $index [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# FENCES
# Each station stands in the channel beside its tile's control edge, and the shared units in the
# middle column, so that every station is within reach of its tile's control pins.
proc fence {name left bottom right top patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "Fence $name holds $members cells"
}

for {set index 0} {$index < 8} {incr index} {
  lassign [dict get $boxes $index] left bottom right top
  if {$index < 4} {
    set fence_left $right
    set fence_right [expr {$right + $channel}]
  } else {
    set fence_left [expr {$left - $channel}]
    set fence_right $left
  }
  fence station_$index $fence_left $bottom $fence_right $top [list "u_station_$index/*"]
}
fence shared $shared_left $core_bottom $shared_right $core_top \
  {u_cmd_decode/* u_dispatch/* u_fetch_arb/* u_cpl_merge/* u_reset_sync/*}

# PINS
source [file join [file dirname [info script]] .. pin_rows.tcl]

# Each tile's host and NoC ports stand straight above and below the tile's own pins, so a mirrored
# tile gets them in reverse order and no wires cross.
for {set index 0} {$index < 8} {incr index} {
  set inst [dict get $tiles $index]
  foreach prefix {host noc} edge {north south} {
    foreach name [ports ${prefix}${index}_*] {
      set tile_pin [$inst findITerm [regsub "^${prefix}${index}_" $name "${prefix}_"]]
      set box [$tile_pin getBBox]
      place_on_edge $name M5 $edge [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}

# Command, descriptor and completion ports stand above the shared column and its two channels,
# with clk at the middle of the north edge.
set middle [expr {($shared_left + $shared_right) / 2.0}]
place_on_edge clk M5 north $middle
set shared_ports [concat [ports cmd_*] [ports desc_*] [ports cpl_*] [ports rst_n]]
set half [expr {[llength $shared_ports] / 2}]
place_row [lrange $shared_ports 0 [expr {$half - 1}]] M5 north [expr {$shared_left - $channel}] [expr {$middle - 0.5}]
place_row [lrange $shared_ports $half end] M5 north [expr {$middle + 0.5}] [expr {$shared_right + $channel}]

# Each tile's scan ports stand below its station channel, and the top's own chains and scan_en below
# the shared column, so that no scan wire runs along the strip.
for {set index 0} {$index < 8} {incr index} {
  lassign [dict get $boxes $index] left bottom right top
  set station_left [expr {$index < 4 ? $right : $left - $channel}]
  set names {}
  for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  place_row $names M5 south $station_left [expr {$station_left + $channel}]
}
place_row [concat [ports scan_en] [ports {scan_in?32? scan_in?33? scan_out?32? scan_out?33?}]] M5 south \
  $shared_left $shared_right
