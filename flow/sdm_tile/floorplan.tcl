set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# SRAMS BY MASTER
set sram_names {}
foreach inst [$block getInsts] {
  dict lappend sram_names [[$inst getMaster] getName] [$inst getName]
}
lassign [lsort -dictionary [dict get $sram_names fakeram_256x128]] reorder_0 reorder_1
lassign [lsort -dictionary [dict get $sram_names fakeram7_128x64]] prefetch_0 prefetch_1
set context [dict get $sram_names fakeram7_64x256]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# REORDER PAIR
# North-east corner, pins west. Bank 1 is flush with the east edge, and its pins face a channel that
# bank 0 leaves free. The channel's 270 signals leave it to the south on M3 and M5.
set pin_channel 12.0
lassign [macro_size $reorder_1] reorder_width reorder_height
set reorder_bottom [expr {$core_top - $reorder_height}]
set bank_1_left [expr {$core_right - $reorder_width}]
set bank_0_left [expr {$bank_1_left - $pin_channel - $reorder_width}]
place_macro -macro_name $reorder_1 -location [list $bank_1_left $reorder_bottom] -orientation R0
place_macro -macro_name $reorder_0 -location [list $bank_0_left $reorder_bottom] -orientation R0

# The placer would fill the channel with logic and choke its mouth.
set channel [odb::dbBlockage_create $block \
  [expr {round(($bank_1_left - $pin_channel) * $dbu)}] [expr {round($reorder_bottom * $dbu)}] \
  [expr {round($bank_1_left * $dbu)}] [expr {round($core_top * $dbu)}]]
$channel setSoft

# CONTEXT TABLE
# East edge under the reorder pair, leaving a channel for the wires that come out of the pin channel.
set exit_channel 12.0
lassign [macro_size $context] context_width context_height
place_macro -macro_name $context \
  -location [list [expr {$core_right - $context_width}] [expr {$reorder_bottom - $exit_channel - $context_height}]] \
  -orientation R0

# PREFETCH BUFFERS
# Middle of the west edge, mirrored so that their pins face the logic. Bank 0 sits above bank 1.
set prefetch_height [lindex [macro_size $prefetch_0] 1]
set middle [expr {($core_bottom + $core_top) / 2.0}]
place_macro -macro_name $prefetch_0 -location [list $core_left $middle] -orientation MY
place_macro -macro_name $prefetch_1 -location [list $core_left [expr {$middle - $prefetch_height}]] -orientation MY

foreach name [list $reorder_0 $reorder_1 $context $prefetch_0 $prefetch_1] {
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
source [file join [file dirname [info script]] .. pin_rows.tcl]

# Pins keep this far from the die corners and from the prefetch buffers.
set corner_keepout 2.0
set prefetch_keepout 3.0

# NORTH EDGE
# clk sits at the middle, where it stays when the tile is mirrored. Host write traffic is west of it,
# and read data east of it, over the reorder pair.
set die_middle [expr {$die_right / 2.0}]
place_row {clk} M5 north [expr {$die_middle - 0.5}] [expr {$die_middle + 0.5}]
set host [concat [ports host_wdat_*] [ports host_wreq_*] [ports host_rreq_*] [ports host_rdat_*]]
set half [expr {[llength $host] / 2}]
place_row [lrange $host 0 [expr {$half - 1}]] M5 north $corner_keepout [expr {$die_middle - 1.0}]
place_row [lrange $host $half end] M5 north [expr {$die_middle + 1.0}] [expr {$die_right - $corner_keepout}]

# SOUTH EDGE
place_row [concat [ports noc_in_*] [ports noc_out_*]] M5 south $corner_keepout [expr {$die_right - $corner_keepout}]

# WEST EDGE
# Control pins stand above and below the prefetch buffers, which block M4 in the middle of the edge.
set prefetch_bottom [expr {double([[[$block findInst $prefetch_1] getBBox] yMin]) / $dbu}]
set prefetch_top [expr {double([[[$block findInst $prefetch_0] getBBox] yMax]) / $dbu}]
place_row [concat [ports tcmd_*] [ports rst_n] [ports scan_*]] M4 west \
  [expr {$prefetch_top + $prefetch_keepout}] [expr {$die_top - $corner_keepout}]
place_row [concat [ports fetch_*] [ports tcpl_*]] M4 west \
  $corner_keepout [expr {$prefetch_bottom - $prefetch_keepout}]
