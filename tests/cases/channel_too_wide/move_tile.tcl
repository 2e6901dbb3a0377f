read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# u_tile_5 moves east until CASE_CHANNEL um stand between it and u_tile_4.
set tile [$block findInst u_tile_5]
set west [$block findInst u_tile_4]
if {$tile eq "NULL" || $west eq "NULL"} { error "no u_tile_4 or u_tile_5 in [$block getName]" }
set channel [expr {round($::env(CASE_CHANNEL) * $dbu)}]
set shift [expr {[[$west getBBox] xMax] + $channel - [[$tile getBBox] xMin]}]
if {$shift <= 0} { error "u_tile_5 already stands $::env(CASE_CHANNEL) um or more from u_tile_4" }
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + $shift}] $y
$tile setPlacementStatus FIRM
puts [format "u_tile_5 moved %.3f um east, %.3f um from u_tile_4" [expr {double($shift) / $dbu}] [expr {double($channel) / $dbu}]]
write_db $::env(CASE_OUT)
