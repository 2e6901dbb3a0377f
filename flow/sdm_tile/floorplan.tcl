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

# CHANNELS
# A channel carries wires. The placer would fill it with logic and choke its mouth. The blockages are
# soft, so that repair buffers may still stand there.
proc channel_blockage {left bottom right top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

# REORDER BANKS
# One above the other on the east edge, both R0 with their pins facing the logic: bank 0 flush with
# the north edge, bank 1 with the south edge. Side by side, bank 1's pins faced a channel whose 400
# wires had to leave at its ends, and global routing overflowed there (run tile_grt_reorder_channel).
# The stack is 168 um, which the tile's height allows.
lassign [macro_size $reorder_0] reorder_width reorder_height
set bank_left [expr {$core_right - $reorder_width}]
place_macro -macro_name $reorder_0 -location [list $bank_left [expr {$core_top - $reorder_height}]] -orientation R0
place_macro -macro_name $reorder_1 -location [list $bank_left $core_bottom] -orientation R0
channel_blockage $bank_left [expr {$core_bottom + $reorder_height}] $core_right [expr {$core_top - $reorder_height}]

# CONTEXT TABLE
# South edge beside bank 1, pins west. The channel between them takes the wires of bank 1's lower
# pins north, past the table.
set bank_channel 12.0
lassign [macro_size $context] context_width context_height
set context_left [expr {$bank_left - $bank_channel - $context_width}]
place_macro -macro_name $context -location [list $context_left $core_bottom] -orientation R0
channel_blockage [expr {$bank_left - $bank_channel}] $core_bottom $bank_left [expr {$core_bottom + $context_height}]

# PIN ESCAPE
# The banks and the context table bring about 400, 400 and 780 pins to their west edges on M4. A lane
# of wires only along each of those edges lets them fan out before they meet the logic.
set escape 4.0
channel_blockage [expr {$bank_left - $escape}] [expr {$core_bottom + $context_height}] $bank_left $core_top
channel_blockage [expr {$context_left - $escape}] $core_bottom $context_left [expr {$core_bottom + $context_height}]

# PREFETCH BUFFERS
# Middle of the west edge, mirrored so that their pins face the logic. Bank 0 sits above bank 1.
# Abutted, the M4 shapes along their facing edges broke the spacing rule, so bank 0 stands four rows
# higher.
set prefetch_height [lindex [macro_size $prefetch_0] 1]
set prefetch_gap 1.08
set middle [expr {($core_bottom + $core_top) / 2.0}]
place_macro -macro_name $prefetch_0 -location [list $core_left [expr {$middle + $prefetch_gap}]] -orientation MY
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
# and read data east of it, towards the reorder banks but not over them, since no horizontal layer crosses an SRAM.
set die_middle [expr {$die_right / 2.0}]
place_row {clk} M5 north [expr {$die_middle - 0.5}] [expr {$die_middle + 0.5}]
set host [concat [ports host_wdat_*] [ports host_wreq_*] [ports host_rreq_*] [ports host_rdat_*]]
set half [expr {[llength $host] / 2}]
place_row [lrange $host 0 [expr {$half - 1}]] M5 north $corner_keepout [expr {$die_middle - 1.0}]
place_row [lrange $host $half end] M5 north [expr {$die_middle + 1.0}] [expr {$bank_left - $corner_keepout}]

# SOUTH EDGE
# West of the context table: the table and bank 1 stand on the south edge, and no horizontal layer
# crosses them.
place_row [concat [ports noc_in_*] [ports noc_out_*]] M5 south $corner_keepout [expr {$context_left - $corner_keepout}]

# WEST EDGE
# Control pins stand above and below the prefetch buffers, which block M4 in the middle of the edge.
# The upper rows count from where bank 0 stood before the gap, so the abstract's pins did not move.
set prefetch_bottom [expr {double([[[$block findInst $prefetch_1] getBBox] yMin]) / $dbu}]
set prefetch_top [expr {double([[[$block findInst $prefetch_1] getBBox] yMax]) / $dbu + $prefetch_height}]
place_row [concat [ports tcmd_*] [ports rst_n] [ports scan_*]] M4 west \
  [expr {$prefetch_top + $prefetch_keepout}] [expr {$die_top - $corner_keepout}]
place_row [concat [ports fetch_*] [ports tcpl_*]] M4 west \
  $corner_keepout [expr {$prefetch_bottom - $prefetch_keepout}]
