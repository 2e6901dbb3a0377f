read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# u_tile_5 moves 6 um east, which leaves 18 um to u_tile_4 and 6 um to u_tile_6.
set tile [$block findInst u_tile_5]
if {$tile eq "NULL"} { error "no u_tile_5 in [$block getName]" }
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 6 * [$block getDbUnitsPerMicron]}] $y
$tile setPlacementStatus FIRM
puts "u_tile_5 moved from [expr {$x / 1000.0}] to [expr {$x / 1000.0 + 6}] um"
write_db $::env(CASE_OUT)
